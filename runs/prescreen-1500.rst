Top of the 1.5 GHz grade: layout at 666 ps
===========================================

The grade's top ``prescreen_1500`` is release 1.0's top built again from the
same RTL on the late kit update with clk_core at 666 ps. Its settings and the
reasons for them are in the grade's layout notes (Top-level layout of the
1.5 GHz grade). Every run below went from synthesis to GDS with ``make
prescreen_1500-final`` at 4 threads (about 2 minutes) and was judged by::

  signoff run signoff/prescreen_1500.toml --only slack,electrical,clocks -j 4 \
      --out build/signoff/prescreen_1500.TAG

Until the grade's lane had views, runs r1 to r3 took release 1.0's lane
views after the ECO (build/eco/lane/ of the release run) through
``PRESCREEN_1500_LANE_DIR``, and a scratch copy of the configuration that
names them (build/prescreen_1500_probe/standin.toml, not committed).

Starting point
--------------

Release 1.0's ECO'd top, timed at 666 ps with the kit update's rules and the
grade's port budgets (build/prescreen_1500_probe/probe.toml, copied from the
ECO's configuration with ``CLK_CORE_PERIOD = "666"`` in both modes and the
grade's limits, not committed; results in build/signoff/prescreen_1500.probe),
misses setup at the slow corner on one endpoint::

  fail setup/func/SS: -0.015104 ns (at least 0), u_tags1.entry_valid$_SDFFE_PN0P_/QN
       to u_reorder.ram_wdata[20]$_DFF_P_/D; 1 of 11006 endpoints miss, by 0.0151 ns in all
  pass hold/func/FF: 0.017813 ns

That path runs through the tag FIFO's valid flag, eleven cells and 630 ps of
data, and is the one that lost 16 ps when the ECO swapped the 70 SLVT scan
flops to LVT. Next come lane 1's ``res_valid`` into the tag FIFO (+11.5 ps),
a sample buffer's write data (+17.7 ps) and the intake data inputs against
their 300 ps budget (+21.8 ps and up). 381 endpoints lie within 40 ps
(timed in a session of our own on sign-off's extraction,
build/prescreen_1500_probe/hist.log).
The top is therefore close, and a fresh synthesis and repair at 666 ps with
the bars of the update should close it without new structure.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (build/signoff/prescreen_1500.TAG)
     - change
     - lane views
     - setup SS (ps)
     - hold FF (ps)
     - global route
     - SLVT share
   * - probe
     - release 1.0's ECO'd top at 666 ps
     - release, ECO'd
     - -15.1
     - +17.8
     -
     - 7.7% (release 1.0's figure)
   * - r1
     - the grade's synthesis and flow, release 1.0's margins
     - release, ECO'd
     - +43.2
     - +17.4
     - 2 tracks over at lane 3's clock pin
     - 7.4%
   * - r2
     - clock nets into macros take the default rule
     - release, ECO'd
     - +47.2
     - +17.3
     - clean
     - 8.0%
   * - r3
     - release 1.0's outer pins
     - release, ECO'd
     - +39.7
     - +17.5
     - clean
     - 8.6%
   * - r4
     - the grade's lane
     - build/lane_1500 (03:26)
     - +29.6
     - +17.3
     - 3 edges over the adjusted capacity, all with free tracks
     - 9.1%
   * - r5, r6 (final)
     - r4 again on the lane's views of 04:01 (same content); r6 on the
       committed flow files
     - build/lane_1500 (04:01)
     - +29.6
     - +17.3
     - as r4
     - 9.1%

Setup is sign-off's worst at the slow corner in the functional mode, hold its
worst at the fast corner. Electrical and clocks passed in r1 to r5 (the
probe ran slack alone). The router left only the 60 known markers at the
verdict pins on the notch in each (30 shorts and 30 end-of-line faults on
M5), and no final netlist held a banned cell. SLVT
shares are of the flow's final netlist (``scripts/slvt_share.py``).

Causes and fixes
----------------

Synthesis at 666 ps with the banned cells barred maps the flops to RVT and
LVT only. Its estimate met the clock by 1 ps (``synth_results.txt``, 15,556
cells). The layout then closed at the first run with release 1.0's margins.
The probe's two worst endpoints read +215.4 ps (``u_reorder.ram_wdata[20]``)
and +184.2 ps (``u_tags1.held_h1[4]``) in r4, timed in a session of our own
on sign-off's extraction. In r4, 45 endpoints lie within 40 ps at the slow
corner, against 381 in the probe.

Global routing in r1 left 2 tracks of overflow at one gcell edge beside
lane 3's clk_core pin (GRT-9014, ``clknet_leaf_3_clk_core``), the same edge
that release 1.0's top overflowed. The tree gives its nets into the lanes
double spacing, and lane 3's pin column leaves one free track there. From
r2 on, clock nets that end on a macro take the default rule, and that
overflow is gone.

In r1 and r2 the pin placer put the west and south pins in other places and
in another order than release 1.0 (528 west and 172 south pins, both orders
different), which the chip's floorplan cannot take unchanged. From r3 on,
the grade places the 700 outer pins where release 1.0's hand-off has them,
and its final DEF matches the release's 732 pins in layer, shape and place.

With the grade's lane views (r4) the setup slack fell by 10 ps to +29.6 ps.
The worst paths are now the reset port into the reorder queue's registers::

  rst_core_n (in)                        0.8265   (0.300 outside, from the mean arrival 0.5213)
  ... 7 buffers and inverters (SLVT)
  _16695_/Y (OR2x2_ASAP7_75t_SL)         1.0269
  u_reorder.head_next_slot[0]/CLK        1.1066 - 0.666 = 0.4406
  slack                                  +0.0296

The reorder queue's registers, under the notch, are clocked 81 ps before the
register that the port budget counts from (late against early, derates
included). The repair after routing could not reach its 35 ps aim there.
The grade's lane asks about 5 ps more insertion delay at its clock pin than
release 1.0's (``max_clock_tree_path`` in the slow views), and the register
that the budget counts from is clocked 23 ps later than in r3 (0.5213 against
0.4984 ns).

In r4 the global route left 3 gcell edges over the adjusted capacity (half
the tracks) at the pin edge of sample buffer 1 (x 92 to 94 um, y 152 to
177 um) on M5 to M7, each with free tracks (GRT-9010). No edge was short of
tracks, and the router ended its rounds there. Release 1.0's global route
had its tightest spot at the same place. All four feeds' write data
registers sit by the sampler, about y 125 to 150 um, because each takes the
sampler's two 256-bit buses, and feed 0's write bus to its buffer passes
sample buffer 1. Two trials were judged at global route and not kept:

* a lower placement density, 0.45 for 0.55 (build/prescreen_1500_x1):
  4 edges over, the same spot;
* each feed's write data registers kept between its buffer's pins and the
  lanes (build/prescreen_1500_x2): 1,569 tracks over after the first route,
  and the step stopped after the repairs (GRT-0232, 18,524 tracks over),
  because the gaps then take both input buses of every feed.

Checks on the final layout
--------------------------

r5 and r6 repeat r4 exactly (identical final DEF in build/prescreen_1500/),
so the checks below hold for all three.

* Router: 60 markers, all at the verdict pins on the notch
  (``scripts/router_drc.py``: 30 Lef58SpacingEndOfLine, 30 Short).
* SLVT share of the final netlist: 9.1% (2,363 of 25,880 cells).
* Floorplan check of the placed DEF with the grade's lane LEF
  (build/prescreen_1500_checks/floorplan_prescreen.log): 28 passed, 0 failed.
* Scan shift through the top's final netlist and four copies of the grade's
  lane netlist (build/prescreen_1500_checks/scan_prescreen): 40 of 40 chains,
  30 spare flops left out, no spare on a chain.
* Spare gates in the final DEF (``scripts/spares_list.py``): 300 cells and
  40 tie cells in 10 groups, every cell within 1.75 um of its group's centre.
* Banned cells in the final netlist: 0 of 25,889 instances.
* Flat timing as an early look, with ``CLK_CORE_PERIOD=666 make
  check-flat-timing`` in build/prescreen_1500_checks (the top's sign-off
  extraction of r5, the lane extracted there from build/lane_1500's final
  DEF with the kit update's rules): setup +22.9 ps at the slow corner
  (``u_lane0`` scan data to ``scan_out[6]`` against its 30% budget), hold
  +12.8 ps at the fast corner, inside lane 1. The top's own sign-off reads
  +57.4 ps on that output, since the port budgets count from another
  register once the lanes' registers join the mean arrival.

Not run
-------

* These runs took sign-off's slack, electrical and clocks checks only. The
  whole sign-off (drc, lvs and ir included), the project's flat timing and
  equivalence ran later on the same layout with the lane's final views
  (runs/flat-timing.rst, runs/release-1.1.rst).
