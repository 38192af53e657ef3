Release 1.3 run
===============

The release run is ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean
clone of the repository at commit ``424947f``, with build/ a link to an
empty folder under /var/cache; sign-off's lock check ran and passed with the
derivative's locked die-area limits. It rebuilds every level of both grades
and both levels of the W = 4 derivative from the RTL (the derivative's from
its patched copies) to GDS, builds the kit update, runs release 1.0's ECO
at both levels and revision 2's metal-only change at both levels of the
grade, and signs off lane, prescreen, lane_eco, prescreen_eco, lane_1500,
prescreen_1500, lane_1500_rev2, prescreen_1500_rev2, lane_w4 and
prescreen_w4 with the release bars, one at a time. It then runs the own
checks on the five pairs (``make checks``, which takes the grade's pair
through ``checks-1500``, then ``checks-eco``, ``checks-rev2`` and
``checks-w4``), the replacement table check and the seeded ECO test. ``make
-j4 handoff handoff-test`` followed in the same clone.

Result
------

Started 21:47, beside a landing run at low priority for its first 37
minutes. The run ended at 01:57 with exit 0 (250 minutes): all ten sign-off
runs gave SIGNOFF PASS, and the own checks of the five pairs, the
replacement table check and the seeded ECO test passed. ``make -j4 handoff
handoff-test`` then passed in 109 seconds (exit 0) for all four hand-offs.
Verdicts, in the order the runs ended::

  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_1500_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS prescreen_w4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen_1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen_1500_rev2: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS prescreen_eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's figures, functional mode, worst slack in ps, static drop on the
worse rail:

.. list-table::
   :header-rows: 1

   * - configuration
     - period
     - setup SS
     - setup FF
     - hold FF
     - hold SS
     - drop
   * - lane
     - 0.714 ns
     - +36.1
     - +158.7
     - +12.1
     - +25.7
     - 0.85%
   * - lane_eco
     - 0.714 ns
     - +21.4
     - +154.4
     - +12.2
     - +30.5
     - 0.85%
   * - prescreen
     - 0.714 ns
     - +53.6
     - +185.6
     - +17.3
     - +41.6
     - 1.29%
   * - prescreen_eco
     - 0.714 ns
     - +32.9
     - +181.4
     - +17.8
     - +42.1
     - 1.29%
   * - lane_1500
     - 0.666 ns
     - +31.2
     - +139.9
     - +12.7
     - +32.9
     - 0.91%
   * - prescreen_1500
     - 0.666 ns
     - +29.6
     - +151.7
     - +17.3
     - +40.6
     - 1.38%
   * - lane_1500_rev2
     - 0.666 ns
     - +32.4
     - +140.5
     - +12.7
     - +34.3
     - 0.91%
   * - prescreen_1500_rev2
     - 0.666 ns
     - +29.5
     - +151.7
     - +17.3
     - +40.6
     - 1.38%
   * - lane_w4
     - 0.714 ns
     - +37.5
     - +160.5
     - +10.9
     - +31.9
     - 0.90%
   * - prescreen_w4
     - 0.714 ns
     - +55.8
     - +176.6
     - +17.8
     - +41.6
     - 0.93%

Every layout was built from nothing. The figures of releases 1.0 to 1.2
repeat release 1.2's run to the tenth of a picosecond. The derivative's
final DEFs equal those of the development build's run 3 byte for byte (lane
md5 69c59813..., top 17e9f45d...), so its figures equal run 3's and run
2's (runs/w4-first-pass.rst). Excerpts of all ten reports are in
runs/signoff/.

The derivative under the release bars
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane_w4
     - prescreen_w4
   * - die area (locked limit)
     - 10,436 um2 (10,437), 124.686 x 83.7 um
     - 109,520 um2 box (109,520), L in 370 x 296 um
   * - setup SS / FF
     - +37.5 / +160.5 ps
     - +55.8 / +176.6 ps
   * - hold FF / SS
     - +10.9 / +31.9 ps
     - +17.8 / +41.6 ps
   * - scan shift setup, SS
     - +3.77 ns
     - +6.56 ns
   * - static drop (limit)
     - 0.90% VDD, 0.88% VSS (1.0%)
     - 0.93% VDD, 0.71% VSS (2.0%)
   * - cycles a block, latency (limits 96, 356)
     - 96, 353
     - 96, 353
   * - coverage, mutants, control
     - 100%, 27 of 30, 20 of 20
     - 100%, 29 of 30, 19 of 20
   * - cells, synthesized / all placed
     - 25,173 / 60,041
     - 18,613 / 167,224
   * - router DRC / deck DRC (deck on 36 of 117 and 222 of 1,110 windows)
     - 0 / 0
     - 60 router markers at the notch (listed) / 0

The derivative's own checks (``make checks-w4``) in the same run: flat
timing of the hierarchy +37.5 ps setup at the slow corner and +10.9 ps hold
at the fast one, both inside lane 1's estimator as in the lane's own
sign-off; scan shift through all 8 lane chains and all 40 top chains;
SLVT share and banned cells (0); the four-state reset check; the floorplan
checks (lane 21 items, top 28); and equivalence of both final netlists with
the patched RTL (exit 0 each).

Hand-off
--------

``make -j4 handoff handoff-test`` wrote the derivative's views into
build/handoff_w4/ beside those of release 1.0, release 1.1 and revision 2,
and every check passed: 20 of 20 views present, no banned cell in the four
netlists, the lane's 108 pins in its floorplan's order, every SDC made of
SDC commands and numbers, each read back on its own layout with no
unmatched object and the same slack, and both spare lists equal to the
layouts. Each check failed once on its bad input. Read-back at the slow
corner (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - hand-off
     - lane func setup / hold
     - top func setup / hold
     - lane shift setup
     - top shift setup
   * - release 1.0 after the ECO
     - +20.2 / +34.7
     - +20.4 / +42.2
     - +3,734.6
     - +6,543.2
   * - release 1.1
     - +32.8 / +32.5
     - +21.5 / +41.0
     - +3,770.1
     - +6,547.1
   * - revision 2
     - +25.4 / +30.3
     - +21.1 / +41.0
     - +3,765.5
     - +6,547.1
   * - W = 4 derivative
     - +33.9 / +31.9
     - +52.3 / +42.2
     - +3,765.6
     - +6,550.8

The top's read-back times the lanes through the lane's slow Liberty. Its
worst paths are the top's own (setup rst_core_n to
``u_cdc_core.snap_payload[17]``, hold u_tags0's held_valid to u_feed0's
scan input), which no lane view touches. Flat timing of the same layouts
in the same run (``make checks-w4``) reads +37.5 ps setup and +31.9 ps hold
at the slow corner, its worst paths inside lane 1. On the register to
register paths through the 356 lane pins, the flat check times each pin
through the views and through the lane's netlist in one setting: the views
read at most 5.4 ps above the netlist at the slow corner (u_lane0's
smp_data[3], 340.2 against 345.6 ps) and 2.9 ps at the fast one. A scratch
session on the development build's identical layouts (build/w4/flatcmp) also
timed the top's own paths both ways with sign-off's parasitics: +64.3 ps
setup and +41.6 ps hold, equal in both.

Landing checks
--------------

``.ci/run`` (``make ci``) in clean clones, build/ linked to an empty folder
and HOME empty:

* ``424947f``, at low priority beside the release run: 53 passed, 0 failed,
  4 listed (the router markers of the four tops), 37 minutes. The router's
  count on the four tops was taken again from their new routes: 60 markers
  on each, on the same verdict pins.
* ``b03d38b``, which adds the release's sign-off excerpts and the run
  table's rows, on an otherwise idle machine: 53 passed, 0 failed, 4
  listed, 33 minutes, the derivative's hand-off step among them (80 s).

Findings of the first pass
--------------------------

* The lane equivalence's uncompared buffer outputs at pointer values 24 to
  31 rest on an induction proof in ``make proofs-w4`` (w4/proofs, section
  Buffer pointers), which the landing checks run.
* Run l2's placed figures: the stage report is written before the repair
  hook, whose figure matches sign-off (runs/w4-first-pass.rst).
* The top's global-route overflow at sample buffer 1 follows the buffer's
  pin face. Two floorplan changes made it worse, so the floorplan stays
  (runs/w4-first-pass.rst).

Unchecked here: the derivative's latency behind a slow short block
(contention), which no bench checks, as for the earlier releases.

Later commits
-------------

Commits after ``424947f`` change documents, the run records, the sign-off
excerpts and the run table; none changes a file or a rule that the release
run uses to build or judge a layout.
