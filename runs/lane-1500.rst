Lane of the 1.5 GHz grade
=========================

The grade's lane is release 1.0's lane RTL laid out again at 666 ps on the
updated kit, with SLVT allowed for combinational cells, release 1.0's pins
and five groups of spare cells. It is built by ``make lane_1500-final
lane_1500-views`` on 8 threads. Slacks are sign-off's (``signoff run
signoff/lane_1500.toml --only slack,electrical,clocks``), in ps, setup at SS
and hold at FF in the functional mode, with the updated extraction rules at
every corner. Each figure names its sign-off folder under build/signoff/ and
its layout folder.

Probe
-----

Before the first layout we timed release 1.0's ECO'd lane
(build/eco/lane/ of the release run) at 666 ps with the updated rules, in
a scratch copy of the lane_eco configuration with ``CLK_CORE_PERIOD = 666``
(build/signoff/lane_1500.probe)::

  pass setup/func/SS: 0.002221 ns (at least 0), cfg_h0_bypass[0] to u_classifier.cfg_h0_bypass_q[0]$_DFF_P_/D
  pass hold/func/FF: 0.012173 ns (at least 0), u_estimator.g_counter[3].u_pair_term.digit_top[2]$_DFF_P_/QN to ...

The lane lost only 19 of the 48 ps on its ports, because their budgets are
shares of the period, and the worst port path ran through an input buffer
of 108 ps. The worst path between registers, a chain of nine FAx1 carries
in the estimator, kept +15.9 ps, and 73 endpoints were under 30 ps. So the
grade needed no change to the floorplan or the tree, only the period, the
kit and some faster cells on the carry chains, which repair can take from
SLVT. Synthesis at 666 ps with all three thresholds put 2,535 of 39,611
cells (6.4%) at SLVT and met the period by its own estimate
(build/lane_1500/synth_results.txt).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - SLVT share
     - sign-off, layout
   * - probe
     - release 1.0's ECO'd lane at 666 ps
     - +2.2
     - +12.2
     - 0.0%
     - lane_1500.probe
   * - g1
     - first layout: period, kit, SLVT, 5 spare groups of 30
     - +33.5
     - +8.8
     - 8.6%
     - lane_1500.run1, build/lane_1500_run1
   * - g2
     - spare groups of 90 cells
     - +32.2
     - +10.4
     - 8.3%
     - lane_1500.run2, build/lane_1500_run2
   * - g3
     - release 1.0's pins placed with the floorplan
     - +31.2
     - +12.7
     - 7.1%
     - lane_1500.run3, build/lane_1500_run3
   * - final
     - RVT named first, settings comments; same DEF as g3
     - +31.2
     - +12.7
     - 7.1%
     - lane_1500.final, build/lane_1500

g1 met the period at once: the flow's routed repair read +34.5 ps setup and
+10.2 ps hold, and sign-off +33.5 and +8.8 ps, both worst on input ports.
g2 took the spare groups to 90 cells each, 1% of the lane's cells, and
changed nothing else. Up to g2 the pin placer placed the pins by the placed
cells, and g2's LEF had them in another order than release 1.0's. The top
places the grade's lanes where release 1.0's stand, so g3 places release
1.0's pins with the floorplan (``flow/lane_1500/pins.tcl``), and the LEF of
g3 has every pin of the release LEF in the same place. The worst input setup
fell by 1 ps and the worst input hold rose by 3 ps to +13.3 ps, so hold is
now least between registers.

With LVT named first the tree builder still took RVT buffers, and naming RVT
first, as release 1.0 does, gave the same DEF byte for byte. The final build
ran again after the last edit of the settings and again gave g3's DEF.

Final layout (build/lane_1500, build/signoff/lane_1500.final)::

  setup/func/SS | 0.031203 ns (at least 0), scan_in[2] to g_pair_bank[6].u_pipe.fwd2_plus[12]$_DFF_P_/SI
  hold/func/FF | 0.012742 ns (at least 0), u_estimator.g_counter[2].u_byte_term.term[0]$_DFF_P_/QN to ...term[10]$_DFF_P_/SI
  port_skew/func/FF/clk_core | 0.0061066 ns (at most 0.0333) ... 0 of 137 port registers over
  slew/func/TT | 34.425 ps (at most 60) ... 0 of 10838 pins over
  figures: period_ns=0.666 setup_slack_ns=0.031203 hold_slack_ns=0.012742

The worst setup paths are inputs (scan_in and smp_data at +31 to +34 ps),
whose capture flop is clocked some 45 ps before the reference register once
the 5% derates are in. The worst path between registers keeps +36.5 ps. Hold
is least on shift paths between neighbouring scan flops, +12.7 ps, which
leaves 6 ps for the 4 to 6 ps that flat timing loses inside a block.

Flow figures of the final layout (build/lane_1500/orfs)::

  CTS-0901  Latency 255.1 - 266.1 ps, skew 11.0 ps, largest slew at a register 50.6 ps
  GRT       Overflow of the first routes: 3489 tracks on 2162 gcell edges; after the extra iterations 0 / 0 / 0
  RCX-0911  Round 1 kept: setup slack 33.025, total 0.000, hold slack 11.717, pins at or over limits 0
  DRT-0199  Number of violations = 0
  finish    clk_core period_min = 633.16 fmax = 1579.39

Other checks on the final layout
--------------------------------

Sign-off groups run with ``--only`` on the same DEF and GDS, each with its
own folder:

* placement, macros, grid, routing, drc, lvs, corners, parasitics, sdc,
  constrained, exceptions and goals passed, antenna is not applicable
  (lane_1500.run4layout). The deck ran on 38 of the die's 187 windows.
* power and ir passed: 182.9 mW, static drop 0.86% on VDD and 0.91% on VSS
  at bank 5 of the byte row, against 1.0% (lane_1500.run4ir).
* size, structure and crossings passed (lane_1500.run4logic), and equiv and
  rtl passed with the 45 spare flops in the netlist (lane_1500.run4equiv).

The project's own lane checks, run by hand into build/lane_1500_checks with
the grade's files and environment, passed: floorplan (21 items), SLVT share
7.1% (3,143 of 44,265 cells), no banned cell, eight chains shifting, the
45 spare flops off the chains, and equivalence with the RTL. The 450 spare
cells and 60 ties stand in the five groups within 2.9 um of their centres.

Release 1.0 unchanged
---------------------

The lane rules became a template for both levels, and the synthesis script
and the two layout hooks read the grade's settings from the environment
with release 1.0's values as defaults. ``make -n -B`` printed the same
commands for lane-synth, lane-place, lane-cts, lane-route and lane-final as
before. For lane-views the loop over the corners is now printed on one line
instead of four continued lines, with the same words. Release 1.0's lane,
laid out again with these files in build/lane_1500_ref, gave the release
run's placed, tree, routed and final DEF byte for byte, and its GDS differs
only in the date fields.

Not run
-------

* These runs took sign-off's groups one by one. The whole sign-off, flat
  timing with the grade's top and ``make checks-1500`` ran later on the same
  layout (runs/flat-timing.rst, runs/release-1.1.rst).
* The spare cells were placed and signed off, but no metal-only change was
  tried on them.
