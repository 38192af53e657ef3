Release 1.2 run
===============

The release run is ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean
clone of the repository at commit ``d31ab66``, with build/ a link to an
empty folder under /var/cache; sign-off's lock check ran and passed. It
rebuilds every level of both grades from the RTL to GDS, builds the kit
update, runs release 1.0's ECO at both levels and revision 2's metal-only
change at both levels of the grade, signs off lane, prescreen, lane_eco,
prescreen_eco, lane_1500, prescreen_1500, lane_1500_rev2 and
prescreen_1500_rev2 with the release bars, one at a time, and then runs the
own checks on the four pairs (``make checks``, which takes the grade's pair
through ``checks-1500``, ``make checks-eco`` and ``make checks-rev2``), the
replacement table check and the seeded ECO test. ``make handoff
handoff-test`` followed in the same clone.

Result
------

Started 11:52 beside the landing checks (at low priority, until 13:00).
The run ended at 15:14 with exit 0 (202 minutes): all eight sign-off runs
gave SIGNOFF PASS, and the own checks of the four pairs, the replacement
table check and the seeded ECO test passed (revision 2's flat timing +17.5
ps setup at the slow corner, +12.7 ps hold at the fast one; equivalence of
both final netlists with the patched RTL, exit 0; scan shift through 8 and
40 chains). ``make -j4 handoff handoff-test`` then passed in 94 seconds
(exit 0); revision 2's read-back at the slow corner: lane func +25.4 ps
setup, +30.3 ps hold, top func +21.1 and +41.0 ps. Verdicts, in the order
the runs ended::

  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_1500_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS prescreen: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen_1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen_1500_rev2: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS prescreen_eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's figures, setup at SS and hold at FF in ps (functional mode),
static drop per rail:

.. list-table::
   :header-rows: 1

   * - configuration
     - period
     - setup
     - hold
     - drop
   * - lane
     - 0.714 ns
     - +36.1
     - +12.1
     - 0.85%
   * - lane_eco
     - 0.714 ns
     - +21.4
     - +12.2
     - 0.85%
   * - prescreen
     - 0.714 ns
     - +53.6
     - +17.3
     - 1.29%
   * - prescreen_eco
     - 0.714 ns
     - +32.9
     - +17.8
     - 1.29%
   * - lane_1500
     - 0.666 ns
     - +31.2
     - +12.7
     - 0.91%
   * - prescreen_1500
     - 0.666 ns
     - +29.6
     - +17.3
     - 1.38%
   * - lane_1500_rev2
     - 0.666 ns
     - +32.4
     - +12.7
     - 0.91%
   * - prescreen_1500_rev2
     - 0.666 ns
     - +29.5
     - +17.3
     - 1.38%

Every layout was built from nothing. Revision 2's lane DEF from the release
run equals the development build's byte for byte (md5 988fba00...), and
release 1.1's lane DEF equals release 1.1's run (md5 a186908b...).
Release 1.0's and 1.1's figures repeat their release runs to the tenth of a
picosecond. Revision 2's equal the development build's (runs/revision-2.rst).
The patched bench now carries ``credit_gap``: the top's mutants check gives
29 of 30 and control 19 of 20 (survivors 16 and 101; 104 caught), the
lane's 30 of 30 and control 19 of 20 (survivor 108; 110 caught).

Landing checks
--------------

``.ci/run`` (``make ci``) in clean clones, build/ linked to an empty folder
and HOME empty, at low priority beside the release run:

* ``d31ab66``: 25 passed, 3 failed, 3 listed, 31 minutes. The three
  failures were revision 2's function steps in the background, which read
  the kit update's extraction rules before the grade's flows had written
  them (``there is no file build/kit_update/rcx_patterns.rules``).
* ``9e4a361``, which writes the kit update first: 29 passed, 0 failed, 3
  listed (the router markers of release 1.0's, release 1.1's and revision
  2's tops), 33 minutes.

The landing run of ``f38a44e`` failed after 871 seconds: the disk filled
during ``layout-lane`` (``No space left on device``), with the release run's
and the earlier landing clone's build folders still on it, and every layout
step after it failed. The landing script now checks for 16 GB free under
build/ first. Later clean clones on an otherwise idle machine, HOME empty:

* ``82fd05b``, with that check: 30 passed, 0 failed, 3 listed, 25 minutes;
  build/ held 11 GB at the end.
* ``531780e``, with the lane's unit bench under each class rule
  (``lane-unit-rev2``, ``lane-unit-rev2-bad``): 32 passed, 0 failed, 3
  listed, 26 minutes. The router's DRC count on the three tops was taken
  again from their new routes: 60 markers on each, on the same verdict
  pins, with the router's version unchanged.

Later commits
-------------

Commits after ``d31ab66`` change documents, the run records, the sign-off
excerpts, the pictures and their make rule, the landing script, and the
lane's unit bench with its make rules (in the Makefile and revision 2's
function rules, outside ``make signoff``); none changes a file or a rule
that the release run uses to build or judge a layout.
