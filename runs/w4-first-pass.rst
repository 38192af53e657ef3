W = 4 derivative: first full pass
=================================

The derivative's levels were laid out from the patched RTL by ``make
lane_w4-final lane_w4-views`` (8 threads) and ``make prescreen_w4-final``
(4 threads), then signed off whole, one level at a time, by ``make
signoff-w4 SIGNOFF_FLAGS=--record``, which also ran the own checks on the
pair (``make checks-w4``). Slacks are in ps, setup at SS and hold at FF in
the functional mode, with the updated extraction rules at every corner.
Flow figures come from the flow's own reports, sign-off figures from
build/signoff/NAME of the run named.

Lane
----

.. list-table::
   :header-rows: 1

   * - run
     - netlist and outline
     - placed
     - routed (flow)
     - sign-off
     - router DRC
   * - l0 (build/w4/trial)
     - stand-in: revision 2's lane with W = 4 and the 16-word buffer, 123.2 x 82.6 um
     - +58.8
     - +36.2
     -
     - 0
   * - l1
     - patched RTL (24-word buffer), 123.2 x 82.6 um
     -
     - +33.0
     -
     - 0
   * - l2
     - patched RTL, 124.686 x 83.7 um from its first synthesis
     - +58.3 after the repair hook (-26.1 in the stage report, written before the hook)
     - +33.9
     - +37.5 / +10.9, drop 0.90%
     - 0

Placed timing of l2
~~~~~~~~~~~~~~~~~~~

The placement stage report gave -26.1 ps (TNS -136 ps) and the repair hook
+58.3 ps on what looked like one placed database. Both come from the same
timer with the same libraries, corners and wire estimate, but they time two
netlists. The flow writes its stage report after legalisation and only then
sources the hook (POST_DETAIL_PLACE_TCL), whose timing repair resized 4,712
cells (3,784 of them to another threshold), added 56 buffers and removed
67. The hook's figure is that of the saved placed database, which the clock
tree step starts from. Rebuilt in one scratch session from the resized
placement (build/w4/finding2), the two figures came out again as -26.14 and
+58.30 ps. The other suspects were changed one at a time on the placed
database and moved it by less than a picosecond: slow corner alone 0 ps,
the platform's wire values -0.1 ps, reloading the written database +0.3 ps.
Clocks are ideal at placement in both.

The hook's figure matches sign-off. After the tree, with propagated clocks
and no further setup repair, the database reads +37.5 ps, which is the
lane's sign-off figure (+37.5 ps at SS), and the tree cost the 16 to 21 ps
that the hook's margin allows for. The judgment that l2's placement was
close enough to go on to the tree and routing rests on +58.3 ps, and the
stage report is not used as a placed figure in these records.

The stand-in told us the floorplan works before the RTL patch existed: the
lane's ports are release 1.0's apart from smp_data, and its four bank columns
placed and routed at 64% with no overflow. Run l2 takes its outline from the
first synthesis of the patched RTL (25,173 cells, 5,878.7 um2) at 62%, as the
specification derives it. Its layout is reproducible: a second run in
build/w4/lane_check gave the same final DEF and netlist.

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed
     - tree
     - routed
     - flow drop (VDD, VSS)
   * - t1
     - reorder queue 8 um under the notch, as in release 1.0
     - +0.4
     - -12.3
     -
     - 2.91% on VSS
   * - t2
     - queue lowered until a pair of M8 straps crosses it
     - +24.3
     - +20.3 (hold +2.1)
     - +56.2 / +18.2
     - 1.91%, 1.87%

In t1 the queue's VSS reached M8 only through the edge of one strap, and the
flow's drop analysis read 2.91% against the top's 2.0%. Its worst path after
the tree ran from rst_core_n (321 ps outside) to ``u_feed3.pipe_ready[1]``,
whose flop is clocked about 71 ps early; global routing's repair mended it.
In t2 the macro script lowers the queue until a VDD and VSS pair of M8 straps
crosses it, as happened by chance in release 1.0. Global routing left
overflow on 7 edges (M3 and M6, none above 100% of the die), the tightest at
the east pin face of sample buffer 1. Detailed routing left only the router's
60 markers between the verdict pins and the notch, as on every top before
(listed in signoff/pending).

Congestion at sample buffer 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read t2's congestion report at the end of global routing and the cells
around the tightest area, (73.0, 130.0) to (75.2, 132.2) um at 105% of what
detailed routing can fill. Sample buffer 1 spans x 39.0 to 72.2 and y 112.1
to 158.9, mirrored, so all its pins are on the east face, one on every M4
track: read data over y 112.2 to 124.4 and write data over y 131.7 to 143.9.
The 7 edges lie in the 15 um channel between that face and lane 1, at the
lower end of the write data pins: 4 on M3, where feed 1's nets run along the
face, and 3 on M6, the lowest free horizontal layer over the buffer, which
blocks M1 to M4. The channel's cells fill 48% of it beside buffer 1 against
19% beside buffer 0, and 3,288 cells stand west of buffer 1 (the intake and
sampler, 301 input buffers and 832 hold buffers), whose data cross the
buffer to feed 1's write registers.

Two floorplan changes were tried from t2's netlist, each in a scratch run
to the end of global routing with an uncommitted edit of the floorplan
scripts (build/w4/trial_gap, since removed; trial b's logs are kept in
build/w4/finding3), and a third could not run:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - edges after the first routes' iterations
     - edges at the end of global routing
     - tightest area
   * - t2
     - as built
     - 7
     - 7
     - (73.0, 130.0), 105%
   * - a
     - 20 um between the buffers' pins and the lanes, in place of 15
     - 24 (20 on M6)
     - 41
     - (67.3, 131.1), 108%, the same face moved west
   * - b
     - intake pins on the north 55% of the west edge, so that the intake
       sits in the 46 um gap between buffers 1 and 0
     - 6
     - 103
     - (74.1, 139.1), 106%, the same face
   * - c
     - placement blockage west of buffer 1
     - 
     - 
     - stopped in detailed placement, since the blockage covers the fixed
       taps and row-end cells

The hot spot follows the buffer's pin face, not the strip's width or the
intake's place. It comes from 512 data pins packed on one face of the
macro, which the sample buffers' model has, with feed 1's registers wired
into it from both sides. Neither change helped, so t2's floorplan stays.
Detailed routing clears all 7 edges with no marker near the buffer, and
sign-off's routing and drc checks pass on the layout.

Sign-off
--------

Run 1 (commit ``f8bf4d6``, the same RTL with the first bench) stopped at the lane on two
items: the design file listed 13 bench runs, where sign-off takes 12, and
runs/signoff.csv had no row for the new level. ``stream`` and ``reach``
then joined the registers run, and run 2 recorded the figures
(``SIGNOFF_FLAGS=--record``, commit ``b311b8a``, 40 minutes)::

  SIGNOFF PASS lane_w4: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS prescreen_w4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane_w4
     - prescreen_w4
   * - setup SS / FF
     - +37.5 / +160.5
     - +55.8 / +176.6
   * - hold FF / SS
     - +10.9 / +31.9
     - +17.8 / +41.6
   * - static drop
     - 0.90% (6.29 mV)
     - 0.93% (6.50 mV)
   * - power at the workload
     - 89.7 mW
     - 415.7 mW (395.0 in the memories' estimates and the lanes' views)
   * - synthesized cells, placed cells
     - 25,173, 28,306
     - 18,613, 33,077
   * - wire length
     - 127,424 um
     - 303,400 um

The own checks of the pair (``make checks-w4``) then ran in the same build:
flat timing +37.5 ps setup and +10.9 ps hold in both modes, on the same
estimator path in u_lane1 as the lane's own sign-off; scan shift through
all 40 chains; SLVT share and banned cells; and the four-state reset
check, the floorplan checks (lane 21 items, top 28) and the top's
equivalence (exit 0), the last three in a second call after the lane's
equivalence job had stopped the first without an answer (exit 2 after 480
s, 591 registers without a partner). The reference reads x past the
24-word buffer's last word, and under golden_x free no power-up state with
a pointer of 24 or more can match it. With the derivative's own job
(golden_x dont_care, stopped if the reference holds any other x) the lane's
equivalence passed in 5 s in a third call (commit ``be1c735``).

Run 3 (commit ``4d02c22``, 32 minutes with the own checks) repeated the
whole sign-off after the outline joined the configurations as die-area
goals, without ``--record``, so that the record check compared every figure
with run 2's. Every figure came out the same, and the goals and record
checks passed; the own checks of the pair passed in one call, the lane's
equivalence among them (excerpts in runs/signoff/ are from this run)::

  SIGNOFF PASS lane_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS prescreen_w4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Unchecked here: the hand-off views and their read-back, which the
derivative does not have yet.
