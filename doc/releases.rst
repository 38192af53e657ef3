Releases
========

This note keeps the figures of every release as the README carried them at
release 1.3, from release 1.3's run of commit ``424947f`` (runs/release-1.3.rst),
with the pictures of the grade, revision 2 and the derivative. Release 1.3.1
adds views and checks and changes no layout; its run did not finish
(runs/release-1.3.1.rst). Release 1.3.2 changes the tops' RTL, so every
top was laid out again, and its run gives every configuration's figures
now (runs/release-1.3.2.rst). The pictures here are of the tops' new
layouts. The README carries release 1.0 after the kit update's ECO, the
design that the hand-off is for.

Pictures
--------

.. figure:: images/prescreen_1500.png

   The 1.5 GHz grade's routed top: lanes 0 to 2 beside the sampler strip, lane 3 under the notch, the memories and pin groups, and the top's own signal wiring on M2 to M7 (supply grid not drawn)

The pictures are drawn by ``make pictures`` and ``make pictures-1500``
(scripts/picture.py) from the release runs' layouts: doc/images/prescreen.png
and lane.png show release 1.0 after the kit update's ECO, prescreen_1500.png
and lane_1500.png the grade. ``make pictures-rev2`` draws revision 2's change
over the grade's lane and top (lane_1500_rev2.png, prescreen_1500_rev2.png),
from the development build's layouts of commit ``d31ab66``, which release
1.2's run rebuilt from the same files. ``make pictures-w4`` draws the
derivative (prescreen_w4.png, lane_w4.png) from the development build's
layouts, which release 1.3's run rebuilt byte for byte.

Status at release 1.3
---------------------

Release 1.3's figures come from ``make -j2 signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit ``424947f``, with build/
linked to an empty folder, which rebuilt every layout of both grades and of
the W = 4 derivative from the RTL, ran release 1.0's ECO and revision 2's
metal-only change, and signed off all ten configurations with the release
bars, then ran the own checks and the hand-off (record: runs/release-1.3.rst,
report excerpts in runs/signoff/). The run ended with exit 0 after 250
minutes: all ten gave SIGNOFF PASS and the own checks of all five pairs
passed, and ``make -j4 handoff handoff-test`` then passed in the same clone
for release 1.0, release 1.1, revision 2 and the derivative.

* **lane_w4**, **prescreen_w4**: SIGNOFF PASS. Release 1.3, the W = 4
  derivative at 0.714 ns on the updated kit, in its own outline (section
  below).
* **lane_1500_rev2**, **prescreen_1500_rev2**: SIGNOFF PASS. Release 1.2,
  revision 2 of the grade at 0.666 ns (runs/revision-2.rst).
* **lane_1500**, **prescreen_1500**: SIGNOFF PASS. Release 1.1, the 1.5 GHz
  grade.
* **lane**, **prescreen**, **lane_eco**, **prescreen_eco**: SIGNOFF PASS.
  Release 1.0 at 1.4 GHz, before and after the kit update's ECO.
* Every figure of releases 1.0 to 1.2 repeats release 1.2's run, and the
  derivative's layouts equal its development build's byte for byte.
* The own checks on all five pairs (``make checks``, ``make checks-eco``, ``make
  checks-rev2``, ``make checks-w4``), the replacement table check and the
  seeded ECO test passed in the same run, and ``make handoff`` built and
  checked the views of all four hand-offs in the same clone.
* Four items stand in signoff/pending: the router's 60 DRC markers between
  the verdict pins and the notch, on the tops of releases 1.0, 1.1, 1.2 and
  1.3 (a fault of the router; sign-off's routing and drc checks pass).

Revision 2, before and after (sign-off's worst slack in ps, functional mode;
before is release 1.1, after is revision 2, both in release 1.2's run and
the same in release 1.3's; every
slack is positive, so no path adds to a total negative slack, and the
change's own timer reads 0.0 ps of it at both corners before and after):

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - spares used
     - nets rerouted
     - new wiring
   * - lane
     - +31.2 to +32.4
     - +32.9 to +34.3
     - +139.9 to +140.5
     - +12.7 to +12.7
     - 39 of group 0: AND2 3, AO22 1, AOI21 5, INV 5, NAND2 9, NOR2 8, OAI21 5, OR2 3
     - 79
     - M2 to M6, between the classifier's registers at the west edge and group 0 (x 0.8 to 47.9 um)
   * - top
     - +29.6 to +29.5
     - +40.6 to +40.6
     - +151.7 to +151.7
     - +17.3 to +17.3
     - 3 of group 4: AND2, NOR2, OR2
     - 8
     - M2 to M5, beside the register block on the south edge (x 94 to 105 um)

.. figure:: images/lane_1500_rev2.png

   Revision 2's lane: the new wiring (red) from the classifier's registers at the west edge to spare group 0, over release 1.1's wiring in grey

Sign-off is the installed ``signoff`` command, and only SIGNOFF PASS counts.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - lane 1.0
     - top 1.0
     - lane_1500
     - prescreen_1500
     - lane_1500_rev2
     - prescreen_1500_rev2
     - lane_w4
     - prescreen_w4
   * - core clock at the slow corner (0.63 V, 100 C), 21 ps setup and 8 ps hold uncertainty
     - 1.4 GHz (1.0, W = 4), 1.5 GHz (grade)
     - setup +36.1 ps, hold +12.1 ps (fast corner); after the ECO +21.4 ps, +12.2 ps
     - setup +53.6 ps, hold +17.3 ps; after the ECO +32.9 ps, +17.8 ps
     - setup +31.2 ps, hold +12.7 ps
     - setup +29.6 ps, hold +17.3 ps
     - setup +32.4 ps, hold +12.7 ps
     - setup +29.5 ps, hold +17.3 ps
     - setup +37.5 ps, hold +10.9 ps
     - setup +55.8 ps, hold +17.8 ps
   * - fabric clock
     - 800 MHz, 38 ps setup uncertainty
     - 
     - met
     - 
     - met
     - 
     - met
     - 
     - met
   * - scan shift, both clocks
     - 100 MHz
     - setup +3.75 ns
     - setup +6.55 ns
     - setup +3.76 ns
     - setup +6.55 ns
     - setup +3.77 ns
     - setup +6.55 ns
     - setup +3.77 ns
     - setup +6.56 ns
   * - throughput at full intake rate
     - 64.0 cycles per block (96.0 at W = 4)
     - 64.00
     - 64.00
     - 64.00
     - 64.00
     - 64.00
     - 64.00
     - 96.00
     - 96.00
   * - verdict latency after the last beat
     - 1,024/W + 100 cycles: 228 (W = 8), 356 (W = 4)
     - 
     - 225 (223 on lanes 0 to 2)
     - 
     - 225 (223 on lanes 0 to 2)
     - 
     - 225 (223 on lanes 0 to 2)
     - 
     - 353 (351 on lanes 0 to 2)
   * - port budgets
     - intake, verdict, AHB-Lite
     - 
     - 321, 250, 688 ps
     - 
     - 300, 233, 688 ps
     - 
     - 300, 233, 688 ps
     - 
     - 321, 250, 688 ps
   * - static drop per rail
     - 1.0% lane, 2.0% top
     - 0.85%
     - 1.29%
     - 0.91%
     - 1.38%
     - 0.91%
     - 1.38%
     - 0.90%
     - 0.93%
   * - SLVT share of cells
     - 32% per level
     - 0.0%
     - 7.7%
     - 7.1%
     - 9.1%
     - 7.1%
     - 9.1%
     - 6.7%
     - 6.7%
   * - outline (die area)
     - lane 17,160 um2, top 186,250 um2; W = 4: lane 10,437 um2, top 109,520 um2
     - 17,151 um2 (160.0 x 107.2 um, ports west)
     - 186,245 um2 (L in 482.5 x 386 um, notch 193 x 173.7 um)
     - the same, same pins
     - the same, same pins and lane places
     - release 1.1's
     - release 1.1's
     - 10,436 um2 (124.686 x 83.7 um, ports west)
     - 109,520 um2 (L in 370 x 296 um, notch 148 x 133.2 um)
   * - channels between lanes
     - 12 um at most
     - 
     - 11.99 um
     - 
     - 11.99 um
     - 
     - 11.99 um
     - 
     - 11.96 um
   * - signal layers
     - lane M1-M6, top M1-M7, M8-M9 power
     - M2-M6
     - M2-M7
     - M2-M6
     - M2-M7
     - M2-M6
     - M2-M7
     - M2-M6
     - M2-M7
   * - router and deck DRC (the deck on a sample: lane 38 of 187 windows, top 383 of 1,911; W = 4 lane 36 of 117, top 222 of 1,110)
     - none
     - 0 and 0
     - 60 router markers at the notch (listed) and 0
     - 0 and 0
     - 60 router markers at the notch (listed) and 0
     - 0 and 0
     - 60 router markers at the notch (listed) and 0
     - 0 and 0
     - 60 router markers at the notch (listed) and 0
   * - banned cells in the final netlists
     - none
     - 0 after the ECO
     - 0 after the ECO (70 SLVT scan flops swapped to LVT)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - spare cells
     - about 1% of each level's cells
     - none
     - none
     - 450 in 5 groups
     - 300 in 10 groups
     - 39 in use (group 0)
     - 3 in use (group 4)
     - 270 in 3 groups
     - 300 in 10 groups
   * - flat timing of the hierarchy
     - met
     - 
     - setup +32.9 ps, hold +12.2 ps after the ECO
     - 
     - setup +17.6 ps, hold +12.7 ps
     - 
     - setup +17.5 ps, hold +12.7 ps
     - 
     - setup +37.5 ps, hold +10.9 ps
   * - function
     - bench, coverage, mutants
     - mutants 30 of 30, control 18 of 20
     - lines and branches 100%, mutants 29 of 30, control 18 of 20
     - as 1.0 (same RTL)
     - as 1.0 (same RTL)
     - patched bench: mutants 30 of 30, control 19 of 20
     - patched bench: lines and branches 100%, mutants 29 of 30, control 19 of 20
     - W = 4 bench: mutants 27 of 30, control 20 of 20
     - W = 4 bench: lines and branches 100%, mutants 29 of 30, control 19 of 20

Slacks are sign-off's, with extracted wires, 5% OCV and the clock
uncertainty. Release 1.0's come from its frozen and ECO'd layouts, the
grade's from its own layouts extracted with the kit update's rules, and
revision 2's from the grade's layouts after the change, and the derivative's
from its own layouts, both with the same rules. All come from release 1.3's
run. Paths
into the memories rest on their typical-only views and are estimates. Flat
timing is the project's own check (runs/flat-timing.rst).

Release 1.3: the W = 4 derivative
---------------------------------

Levels ``lane_w4`` (hardened, placed four times) and ``prescreen_w4``, built
from revision 2's patched RTL, model and bench with one more patch each
(w4/; ``make w4-src`` applies them to copies). The RTL patch makes every
constant sized at W = 8 follow W: the feed's word cut (eight 32-bit words a
buffer word), its credits (8 a read) and a holding word so that a read can
go early, the lane buffer (24 words), the block spacing (96 cycles) and
ID 0x50530204. RTL freeze: commit ``abd58cd`` (w4/rtl.patch as of that
commit), unchanged since. Figures from release 1.3's run of ``424947f``
(runs/release-1.3.rst; the first pass is in runs/w4-first-pass.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - lane_w4
     - prescreen_w4
   * - sign-off verdict under ``--release``
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
   * - cells, synthesized / placed logic / all placed
     - 25,173 / 28,306 / 60,041
     - 18,613 / 33,077 / 167,224
   * - die area (locked limit)
     - 10,436 um2, 124.686 x 83.7 um (10,437)
     - 109,520 um2, L in 370 x 296 um, notch 148 x 133.2 um (109,520)
   * - setup WNS / TNS, SS
     - +37.5 ps / 0
     - +55.8 ps / 0
   * - setup, FF
     - +160.5 ps
     - +176.6 ps
   * - hold, FF / SS
     - +10.9 ps / +31.9 ps
     - +17.8 ps / +41.6 ps
   * - scan shift setup, SS
     - +3.77 ns
     - +6.56 ns
   * - router DRC / deck DRC (deck on 36 of 117 and 222 of 1,110 windows)
     - 0 / 0
     - 60 router markers at the notch (listed) / 0
   * - static drop (limit)
     - 0.90% (1.0%)
     - 0.93% (2.0%)
   * - cycles a block, latency (limits 96, 356)
     - 96.00, 353
     - 96.00, 353
   * - coverage, mutants, control mutants
     - 100%, 27 of 30, 20 of 20
     - 100%, 29 of 30, 19 of 20
   * - SLVT share (limit 32%), banned cells
     - 6.7%, 0
     - 6.7%, 0
   * - spare cells
     - 270 in 3 groups
     - 300 in 10 groups

Own checks on the pair (``make checks-w4``, in the same run): flat timing of
the hierarchy +37.5 ps setup (slow) and +10.9 ps hold (fast), both inside
lane 1 as in the lane's own sign-off; scan shift through all 40 chains;
SLVT share and banned cells; the four-state reset check; the floorplan
checks of both levels; and equivalence of both final netlists with the
patched RTL. The lane's equivalence job lets the reference's x past the
24-word buffer take any value and stops on any other x (tools/README.rst);
an induction proof shows that the buffer's pointers never reach 24 (``make
proofs-w4``). The gap probe (10 to 20% source gaps) keeps latency at 352 at
most, and the cycle-budget probe gives 351 cycles on lanes 0 to 2 and 353
on lane 3 in every block.

Hand-off (``make handoff``, build/handoff_w4/): GDS of both levels, the
lane's LEF in its floorplan's pin order, its Liberty at three corners,
netlists, SPEF and each mode's SDC of both levels, and the spare lists,
all checked (integration notes, section Release 1.3). Read back at the slow
corner, the lane gives +33.9 ps setup and +31.9 ps hold, and the top,
timed through the lane's Liberty, +52.3 ps and +42.2 ps on its own paths.
Flat timing of the same layouts reads +37.5 ps and +31.9 ps at the slow
corner, inside lane 1. On the paths through the 356 lane pins, the lane's
views read at most 5.4 ps above the lane's netlist at the slow corner and
2.9 ps at the fast one.

.. figure:: images/prescreen_w4.png

   The W = 4 derivative's routed top: lanes 0 to 2 east of the sampler strip, lane 3 under the notch, sample buffers 2 and 3 stacked into the channel between lanes 1 and 2

.. figure:: images/lane_w4.png

   The W = 4 lane: four pair banks along the north edge, four byte banks along the south edge, 108 pins on the west edge

The pictures are drawn by ``make pictures-w4`` from the development build's
layouts of run 3 of the derivative, which release 1.3's run rebuilt byte for
byte.

Closed and open
---------------

Closed (figures from release 1.3's run of ``424947f`` unless named):

* Release 1.3, the W = 4 derivative: both levels rebuilt from the patched
  RTL and SIGNOFF PASS under ``--release`` in the release run, its own checks
  and its hand-off views with their checks in the same clone (figures
  above); RTL frozen at ``abd58cd``; outline stated in the specification
  (section Release 1.3) and held by the locked die-area limits; the
  specification, interface and integration notes
  carry the derivative's sections (cycles and latency budget at W = 4, R's
  bound of 1,024 - W and the bypass-all setting h0_bypass = 0 with rep_fast
  = 2,047 that holds at every W, the reach at W = 4, memories, sizes and
  the floorplan's derivation, the lane's pin order and the hand-off), and
  the design review carries D1 to D4, the gap case G1 and the first pass's
  findings F1 to F3, each with what covers it.
* The first pass's findings: the lane equivalence's uncompared buffer
  outputs at pointer values 24 to 31 rest on an induction proof (``make
  proofs-w4``, seen to fail on a copy that wraps at 24); run l2's two placed
  figures are explained (the stage report is written before the repair
  hook, whose figure matches sign-off); the top's global-route overflow at
  sample buffer 1 is traced to the buffer's pin face, and two floorplan
  changes that made it worse are recorded (runs/w4-first-pass.rst).
* The derivative's function: the patched bench against the model at W = 4
  (12 runs, 96.00 cycles a block, latency 353 of 356), with ``stream`` (65
  blocks at full rate, each verdict once and in order) and ``reach`` (R's
  bound reached by construction); the bench fails on revision 2's W = 8
  RTL (``make w4-bench-bad``), its stream check on swapped reorder slots, its
  reach check on a copy expecting 1,016, and its credit case on a feed
  that ignores credits. The lane's three mutant survivors are settled (17
  and 25 by the W = 4 lane unit bench on every seed, 10 by a bounded
  equivalence proof), and the top's two are release 1.x's faults.
* The feed's holding word (found by the derivative's bench: 10 to 20% source
  gaps gave 357 to 361 cycles of latency without it; ``make gap-probe-w4``
  and ``make gap-probe-w4-bad``).
* Specification, interface note, integration and verification notes, and the
  design review with its findings after first sign-off, the findings of the
  release 1.0 review and the review of revision 2 (V1 to V5, each with what
  covers it) (doc/).
* RTL of both levels, frozen at commit ``0f7412c`` and shared by both grades,
  and the testbench as released (tb/prescreen_tb.sv), both unchanged by
  revision 2.
* Release 1.0: both frozen levels and both ECO'd levels, SIGNOFF PASS under
  ``--release``, again in release 1.3's run with the same figures.
* Release 1.1, the 1.5 GHz grade: both levels SIGNOFF PASS under
  ``--release`` at 0.666 ns, again in release 1.3's run (runs/lane-1500.rst,
  runs/prescreen-1500.rst).
* Release 1.2, revision 2 of the grade: class rule with the repeat test
  first and ID 0x50530208, as patches to copies of the RTL, model and bench
  (eco/rev2/), made as a metal-only change on release 1.1's routed lane and
  top by a scripted stage (``make rev2``) driven by change lists written from
  the netlists. The lane rebuilds the 11-bit repeat compare from 39 spare
  gates of one group and joins it into class bit 0's hold term; the top
  wires 3 spare gates into the read path of ahb_hrdata[8] and [9]. No cell
  added, removed, resized or moved; base layers equal to release 1.1's
  committed digests before and after; every clock net's wires kept; the
  lane's LEF byte for byte release 1.1's. Before and after, sign-off:
  lane +31.2/+12.7 ps to +32.4/+12.7 ps, top +29.6/+17.3 ps to
  +29.5/+17.3 ps (setup SS/hold FF); flat timing +17.5/+12.7 ps. Spares,
  nets rerouted (79 and 8) and where the new wiring runs are in
  runs/revision-2.rst, the spares in use in the integration notes.
* Revision 2's function: the patched bench checks each branch of the new
  rule at its threshold edges, the reach (a 2 KB unit stored twice: R 354,
  fast LZ; a copy at distance 2,112: R 60, bypass), both threshold
  extremes, the statistics and the ID, against the patched model; coverage
  100%, mutants 29 of 30 (top) and 30 of 30 (lane), control 19 of 20 at
  both, and it fails on release 1.1's RTL (``make rev2-bench-bad``). 64.00
  cycles a block and 225 cycles of latency.
* Top mutant 104 (the credit test of u_feed0) is observable: a two-beat
  short block to lane 0 with a 30 to 61 cycle gap, then full blocks at full
  rate, overruns the lane's buffer in the mutant. ``make top-credit-mutant``
  (in ``make ci``) and revision 2's bench catch it. Lane mutant 110 is caught by
  the lane unit case, and 108, 16 and 101 are proved unobservable
  (``make proofs``).
* The lane's unit bench computes either class rule (``+class_rule=1`` or
  ``2``): ``make lane-unit`` runs release 1.x's on the released RTL,
  ``make lane-unit-rev2`` revision 2's on the patched RTL, three seeds each,
  and ``make lane-unit-rev2-bad`` fails each rule on the other revision's
  lane (doc/verification.rst); both are in ``make ci``.
* The static drop of prescreen_eco in release 1.1's run, 1.29%, is now in its
  record.
* Spare cells in the grade (450 a lane, 300 in the top), listed with their
  places and use in the integration notes and checked against the layouts by
  ``make handoff``.
* Flat timing of every pair's hierarchy, one corner a session
  (runs/flat-timing.rst).
* The specification's cycle budget matches the RTL (223 cycles on lanes 0 to
  2, 225 on lane 3; ``make budget-probe``).
* Hand-off views of release 1.0, release 1.1, revision 2 and the W = 4
  derivative with their checks (``make handoff``).
* The landing checks (``make ci``): 53 passed, 0 failed, 4 listed (the
  router markers of the four tops) in a clean clone of commit ``b03d38b``
  with an empty HOME, in 33 minutes on an otherwise idle machine, and the
  same in 37 minutes on the release commit at low priority beside the
  release run (runs/release-1.3.rst). Besides release 1.0's and 1.1's steps and
  revision 2's function checks and change, they run the W = 4 derivative:
  its bench with coverage and mutants at both levels, its probes, lane unit
  and mutant cases, proofs and bad-input checks, both levels through
  detailed routing with their router DRC counts and floorplan checks, and
  its hand-off views. The derivative's whole sign-off and own checks (``make
  signoff-w4``) run outside CI. The run's first step checks for 20 GB free
  under build/.

Open:

* The derivative's lane keeps +10.9 ps of hold at the fast corner, alone and
  in flat timing; the machine's notes warn of 4 to 6 ps lost in a
  hierarchy, which flat timing did not show here.
* The derivative's top leaves 7 global-route edges over the router's
  derated capacity at sample buffer 1's pin face; detailed routing clears
  them and sign-off's routing and drc checks pass (runs/w4-first-pass.rst).
* The router reports 60 DRC markers on the top of every release (1.0, 1.1,
  1.2 and 1.3), between the 30 verdict pins on the notch's inner edges
  and the notch, which it takes as an obstruction. Revision 2's routing did
  not change them: its round on the top reports the same 60 markers on the
  same pins. Sign-off's routing and drc checks pass. Listed in
  signoff/pending as a fault of the router.
* The grade's top leaves 3 global-route edges over the router's derated
  capacity at sample buffer 1's pins, each with free tracks, and detailed
  routing has no marker there (runs/prescreen-1500.rst). Revision 2 did not
  change them: its global route was incremental over its 8 nets, near the
  register block on the south edge, and stored no congestion marker.
* Sign-off's mutant counts list top mutant 104. The project's case and
  revision 2's bench caught it until the intake began to hold each block
  until its lane is free; since then no test catches it (doc/verification.rst).
* The ECO's split path has run only on seeded copies, and nine SLVT
  multi-bit flops that need a two-row site cannot be seeded (eco/README.rst).
