Revision 2 of the 1.5 GHz grade: development runs
==================================================

Revision 2 (release 1.2) changes the class rule and ID.version on release
1.1's routed ``lane_1500`` and ``prescreen_1500`` by wiring alone
(specification, Revision 2 of the 1.5 GHz grade). This record covers the
development build at commits ``46ccb48`` to ``44c913b``; the release run's
figures are in runs/release-1.2.rst.

The change
----------

``make rev2`` copies release 1.1's routed databases as make rebuilt them,
checks them against the committed digests of release 1.1's base layers,
writes the change lists again from release 1.1's netlists and compares them
with the committed ones, applies them in one round of the router and writes
the views.

.. list-table::
   :header-rows: 1

   * - level
     - spares used, by master
     - connections
     - nets with new wiring or pins
     - where the new wiring runs
   * - lane_1500_rev2
     - 39 of group 0 (centre x 40, y 45 um): AND2x2 3, AO22x1 1, AOI21x1 5,
       INVx2 2, INVx4 3, NAND2x1 6, NAND2x2 3, NOR2x1 6, NOR2x2 2, OAI21x1 5,
       OR2x2 3; no tie cell, no spare flop
     - 126 (39 spare outputs, 85 spare inputs, 2 inputs of the class bit's
       AO32)
     - 79: 39 new, 37 that gained or lost pins, and 3 signal nets beside
       them (_12931_, net1567, net873) whose wires the router moved; sign-off's
       nets_rerouted 79
     - M2 118, M3 228, M4 347, M5 429, M6 735 um of wire on those nets (476
       um on the 40 old ones before), all within x 0.8 to 47.9 um and y 42.5
       to 99.4 um: from the classifier's registers at the west edge to group
       0 and back, and the hold enable net along its old route
   * - prescreen_1500_rev2
     - 3 of group 4 (centre x 100, y 10 um): AND2x2 1, NOR2x1 1, OR2x2 1
     - 11 (3 spare outputs, 6 spare inputs, 2 D pins of ahb_hrdata[8] and [9])
     - 8, 3 of them new; sign-off's nets_rerouted 8
     - M2 12, M3 28, M4 10, M5 6 um, within x 93.7 to 104.6 um and y 2.8 to
       10.9 um, beside the register block's read logic on the south edge

The lane's compare is an 11-bit ripple with AOI21 and OAI21 stages in turn;
where group 0 had no AND2 or OR2 left, a NAND2 or NOR2 with an inverter of
the same group stands in, so no second group was needed (V5). Its result
joins the hold term of class bit 0's AO32 (B1 takes hold enable OR set, B2
the register's own value OR set), so the old next-state path of the class
logic keeps its wires. A first round that put an AO22 in front of the
register's D pin missed setup by 95.6 ps in the round's own timing: the old
next state went out to group 0 and back, about 45 um each way. The paths
through the AO32's hold term read +147 ps after the change, and the
committed list takes that way.

No cell was added, removed, resized or moved (round's own count and
sign-off's frozen figures, all 0); the base layers equal release 1.1's
digest before and after; all 693 clock nets of the lane and 233 of the top
keep their wires and connections (``clock_wires.txt``); the lane's abstract
is release 1.1's byte for byte. The router left no marker on the lane and
the same 60 notch markers as release 1.1 on the top (listed in
signoff/pending).

Timing before and after
-----------------------

Sign-off's worst slack in ps, functional mode; before is release 1.1's
release run, after the whole sign-off runs of the revision in the
development build. Sign-off reports no total negative slack; every slack is
positive, and the round's own timer reads a total negative slack of 0.0 at
both corners before and after, at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - lane_1500, release 1.1
     - +31.2
     - +32.9
     - +139.9
     - +12.7
   * - lane_1500_rev2
     - +32.4
     - +34.3
     - +140.5
     - +12.7
   * - prescreen_1500, release 1.1
     - +29.6
     - +40.6
     - +151.7
     - +17.3
   * - prescreen_1500_rev2
     - +29.5
     - +40.6
     - +151.7
     - +17.3

The round's own timer (two corners in one session, eco/rev2/eco.tcl) reads
the lane's setup at +19.8 ps after the change against +32.8 before, and
the lane's views session at the slow corner reads +19.8 as well; sign-off,
one corner a session, reads +32.4. In a one-corner session on the round's
extraction, the worst path after the change ends at class bit 1, +25.4 ps,
through a repeat register's inverter that now also drives the wire to group
0. The hand-off read-back of the revised views
gives lane func setup +25.4, hold +30.3; top func setup +21.1, hold +41.0
(release 1.1: +32.8, +32.5; +21.5, +41.0).

Sign-off
--------

``signoff run signoff/lane_1500_rev2.toml --record -j 6``: SIGNOFF PASS,
29 passed (antenna, rebuilt, levels, faults, record not applicable), IR drop
0.91%, bench 64.00 cycles a block and 225 cycles of latency, lines and
branches 100%, mutants 30 of 30 and control 18 of 20.

``signoff run signoff/prescreen_1500_rev2.toml --record -j 8``: SIGNOFF
PASS, 30 passed, IR drop 1.38%, mutants 29 of 30 and control 18 of 20
(survivors 16, 101 and 104 as in release 1.1).

Own checks
----------

``make checks-rev2`` on the pair: floorplan and scan structure of both
final layouts, SLVT 7.1% (lane) and 9.1% (top), no banned cell, scan shift
through all 8 and 40 chains with the 39 and 3 spares in use off the chains,
equivalence of both final netlists with the patched RTL (EQUIVALENT, exit
0), the four-state reset check on the patched RTL, and flat timing of the
revised hierarchy (below).

Flat timing of the revised hierarchy (``make checks-rev2``, sign-off's
extraction of both levels, one corner a session): setup +17.5 ps at the slow
corner (release 1.1: +17.6), hold +12.7 ps at the fast corner (+12.7), both
on paths inside a lane; shift mode setup +6551 ps.

The whole sign-off runs above used the patched bench before ``credit_gap``
was added (commit ``4de3670``); with it, ``--only lock,design,bench`` and
``--only mutants`` on the top in a separate folder gave all 12 runs passing
and mutants 29 of 30, control 19 of 20 (104 caught). The release run uses
the bench with ``credit_gap``.
