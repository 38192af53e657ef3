Runs
====

Every layout run that decided something, failed ones too. Each release run,
which rebuilt and signed off every level, has its own record,
release-1.0.rst, release-1.1.rst, release-1.2.rst, release-1.3.rst,
release-1.3.1.rst (not finished) and release-1.3.2.rst.
Slacks are in ps at the slow corner (setup) and the fast corner (hold), with
scan flops, clock gates, 5% derates and the clock uncertainty in. Placed and clock-tree figures
come from estimated parasitics, routed figures from extraction with the kit's
rules. Area is the standard-cell area without fill. DRC is the router's
count unless marked; where sign-off's deck is quoted, it checks a sample of
windows of 10 um (a fifth of a large die: 38 of the lane's 187, 383 of the
top's 1,911). The records beside this table give the paths, the causes and
the fixes.

Lane
----

Record: lane-first-layouts.rst.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - s1 (stand-in netlist)
     - placed
     - -28.9
     - -480
     -
     -
     -
     -
   * - r1 (first netlist, 182.7 x 121.8 um)
     - placed
     - -43.0
     - -1689
     -
     -
     -
     -
   * - r2 (setup repair after placement)
     - placed
     - -18.2
     - -649
     -
     -
     -
     -
   * - r3 (RTL of 09:46)
     - clock tree
     - -46.7
     - -620
     - -82.5 (test_mode)
     -
     -
     -
   * - r4 (RTL of 09:54)
     - routed
     - +20.5 (placed)
     - 0
     - +10.0 (tree)
     - 23
     - 487
     -
   * - r5 (160.0 x 107.2 um)
     - routed
     - +33.3 (placed)
     - 0
     -
     -
     - 798
     -
   * - r6 (banks on the M5 grid)
     - routed
     - +30.1 (placed)
     - 0
     - +10.0 (tree)
     -
     - 0
     -
   * - r7 (kit RC in estimates)
     - routed
     - +9.1
     - 0
     - +11.2
     - 2
     - 0
     -
   * - r8 (pins in the middle band)
     - routed
     - +8.9
     - 0
     - +12.8
     - 0
     - 3
     -
   * - r9 (M5 blockage beside bank pins)
     - routed
     - +4.1
     - 0
     - +11.3
     - 0
     - 0
     -
   * - r10 (banks on their own leaves)
     - routed
     - +8.7
     - 0
     - +12.3
     - 0
     - 0
     -
   * - r11 (rails doubled on M2)
     - routed
     - +9.8
     - 0
     - +12.4
     - 0
     - 0
     -
   * - r12 (M5 straps 2.5 um apart)
     - routed
     - +12.1
     - 0
     - +12.3
     - 0
     - 0
     - 7103
   * - r13 (estimator in twelve stages)
     - placed
     - +30.0
     - 0
     -
     -
     -
     -
   * - r14 (10% late derate in synthesis, dropped)
     - placed
     - +21.1
     - 0
     -
     -
     -
     -
   * - r15 (repair margins 50 ps placed, 35 ps routed)
     - routed, signed off
     - +36.1
     - 0
     - +12.1
     - 0
     - 0
     - 7305

Top
---

Records: prescreen-first-layouts.rst, prescreen-rebuild.rst. Slacks are on clk_core; clk_fabric is
met by over 100 ps in every run listed.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - stand-in lane, first placement
     - placed
     - -53.2
     -
     -
     -
     -
     -
   * - stand-in lane, setup repair after placement
     - placed
     - +29.2
     - 0
     -
     -
     -
     -
   * - lane abstract, rst_core_n pin on the west edge
     - routed
     - +21.3
     - 0
     -
     - 0
     - 0
     -
   * - lane abstract, rst_core_n pin beside the register block
     - routed
     - +54.1
     - 0
     - +17.6
     - 0
     - 0
     -
   * - M7 every 2.7 um and M8 every 5.4 um over the lanes (drop 2.95% to 1.29%)
     - routed, whole sign-off
     - +42.5
     - 0
     - +17.4
     - 0
     - 0
     -
   * - rebuild 1: one tap master, no kit-update bars, setup margins 20 / 20 ps
     - routed, sign-off slack
     - +26.1
     - 0
     - +17.0
     - 0
     - 60 (router)
     -
   * - rebuild 2: setup margins 40 / 35 ps
     - routed, sign-off slack, electrical and lvs
     - +53.6
     - 0
     - +17.3
     - 0
     - 60 (router)
     -

1.5 GHz grade
-------------

Records: lane-1500.rst, prescreen-1500.rst. Every run went from synthesis to
GDS on the updated kit at 666 ps and was judged by sign-off's slack,
electrical and clocks checks. Setup at SS and hold at FF, in the functional
mode, with the updated extraction rules at every corner.

.. list-table::
   :header-rows: 1

   * - level, run
     - change
     - setup WNS
     - hold WNS
     - SLVT share
   * - lane, probe
     - release 1.0's ECO'd lane timed at 666 ps
     - +2.2
     - +12.2
     - 0.0%
   * - lane, g1
     - first layout: period, kit, SLVT logic, five spare groups of 30
     - +33.5
     - +8.8
     - 8.6%
   * - lane, g2
     - spare groups of 90 cells
     - +32.2
     - +10.4
     - 8.3%
   * - lane, g3 (final)
     - release 1.0's pins placed with the floorplan
     - +31.2
     - +12.7
     - 7.1%
   * - top, probe
     - release 1.0's ECO'd top timed at 666 ps
     - -15.1
     - +17.8
     -
   * - top, r1
     - the grade's synthesis and flow, release 1.0's lane views
     - +43.2
     - +17.4
     -
   * - top, r2
     - clock nets into macros on the default routing rule
     - +47.2
     - +17.3
     -
   * - top, r3
     - release 1.0's outer pins kept
     - +39.7
     - +17.5
     -
   * - top, r4 to r6 (final)
     - the grade's lane views
     - +29.6
     - +17.3
     - 9.1%

Revision 2 of the grade
-----------------------

Record: revision-2.rst. Metal-only rounds on release 1.1's routed lane and
top (``make rev2``), judged by the round's own timer and then by sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - setup
     - hold
     - result
   * - lane, e1
     - an AO22 in front of class bit 0's D pin, the compare from group 0
     - -95.6 (round's timer)
     - +12.2
     - the old next state goes out to group 0 and back; not kept
   * - lane, e2 (final)
     - the compare joined into the AO32's hold term; D keeps its net
     - +32.4 (sign-off)
     - +12.7
     - SIGNOFF PASS, clock wires and base layers unchanged
   * - top, e1 (final)
     - three gates of group 4 on the hrdata[8] and [9] read path
     - +29.5 (sign-off)
     - +17.3
     - SIGNOFF PASS

W = 4 derivative
----------------

Record: w4-first-pass.rst. Lane runs l0 to l2 and top runs t1 and t2 went
from the netlist to GDS; each took 2 minutes (lane, 8 threads) or about 10
(top, 4 threads). Slacks as above, flow figures unless named sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
   * - l0 (stand-in netlist, 123.2 x 82.6 um)
     - routed
     - +36.2
     - 0
     -
     - 2
     - 0
   * - l1 (patched RTL, 123.2 x 82.6 um)
     - routed
     - +33.0
     - 0
     -
     - 4
     - 0
   * - l2 (124.686 x 83.7 um), sign-off run 2
     - signed off
     - +37.5
     - 0
     - +10.9
     - 0
     - 0
   * - t1 (queue 8 um under the notch)
     - routed
     - -12.3 (tree)
     -
     -
     -
     -
   * - t2 (queue under a pair of M8 straps), sign-off run 2
     - signed off
     - +55.8
     - 0
     - +17.8
     - 7
     - 60 (notch, listed)
   * - a (t2 with 20 um from the sample buffers' pins to the lanes)
     - global route
     -
     -
     -
     - 41
     -
   * - b (t2 with the intake pins on the north 55% of the west edge)
     - global route
     -
     -
     -
     - 103
     -
   * - c (t2 with a placement blockage west of sample buffer 1)
     - stopped in detailed placement
     -
     -
     -
     -
     -

