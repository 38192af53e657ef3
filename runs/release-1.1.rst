Release 1.1 run
===============

The release run is ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean
clone of the repository at commit ``ab70804``, with build/ a link to an
empty folder under /var/cache; sign-off's lock check ran and passed. It
rebuilds every level of both grades from the RTL to GDS, builds the kit
update, runs release 1.0's ECO at both levels, signs off lane, prescreen,
lane_eco, prescreen_eco, lane_1500 and prescreen_1500 with the release bars,
one at a time, and then runs the own checks on the three pairs (``make
checks``, which takes the grade's pair through ``checks-1500``, and ``make
checks-eco``), the replacement table check and the seeded ECO test. ``make
handoff handoff-test`` followed in the same clone.

Result
------

Started 05:14, ended 07:40 with exit 0 (146 minutes). Every layout was built
from nothing: each lane to GDS in about 2 minutes, each top in about 2 to 3,
and the ECO after them. All six configurations gave SIGNOFF PASS with the
release bars, and the record check compared each with runs/signoff.csv::

  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS prescreen: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen_1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen_eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's figures, setup at SS and hold at FF in ps, static drop per rail:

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

The drop of prescreen_eco (1.288%, 9.02 mV) is read from that run's report,
whose ir check passed; the table had left it out.

Release 1.0's four configurations repeat release 1.0's figures to the tenth
of a picosecond, and the grade's repeat the development build's. The lane's
shared rules now stand in a template for both grades, and release 1.0's
lane was laid out again from them and compared byte for byte with the
released DEFs before the run.

The own checks in the same make call all passed (the FAIL lines in the log
are the bad-input cases, each expected to fail, and the banned cells of the
seeded and frozen starts that the ECO then clears):

* ``make checks``: floorplan, SLVT share, scan structure and shift, flat
  timing and equivalence on the frozen pair and, through ``checks-1500``,
  on the grade's pair, the bad-input cases of both, and the four-state
  reset check.
* ``make checks-eco`` on the ECO'd pair, ``make eco-table-check`` (162
  masters), ``make eco-test`` and ``eco-test-signoff`` (153 of 162 masters
  seeded and cleared at each level, frozen checks 4 of 4).

Flat timing, setup at the slow corner and hold at the fast one, functional
mode:

.. list-table::
   :header-rows: 1

   * - pair
     - setup
     - hold
   * - frozen
     - +45.9 ps
     - +12.1 ps
   * - ECO'd
     - +32.9 ps
     - +12.2 ps
   * - 1.5 GHz grade
     - +17.6 ps
     - +12.7 ps

Equivalence with the RTL held (exit 0) for the synthesis netlists of the
frozen pair and the final netlists of the ECO'd pair and of the grade. SLVT
shares: lane 0.0%, top 7.7% (7.5% after the ECO), lane_1500 7.1%,
prescreen_1500 9.1%. No banned cell in any final netlist of the ECO'd pair
or the grade.

Hand-off
--------

``make -j4 handoff handoff-test`` in the same clone then passed (exit 0, 3
minutes): 20 views for each grade, no banned cell in any netlist, the lane
LEF of both grades in the pin order of release 1.0's lane pin placement, the
stand-alone SDC of every level and mode read back with the same worst
slack, the grade's spare cell lists equal to its final layouts, and every
check seen to fail on its bad input for both grades. Read-back at the slow
corner, functional mode: lane_1500 +32.8 ps setup and +32.5 ps hold,
prescreen_1500 +21.5 and +41.0 ps (the router's timer); release 1.0's as
before (lane +20.2, top +20.4 ps setup).

Landing checks
--------------

``.ci/run`` (``make ci``) in clean clones, build/ linked to an empty folder
and HOME empty:

* ``862ff68``, beside the release run: 19 passed, 0 failed, 2 listed
  (router-drc-prescreen and router-drc-prescreen_1500), 36 minutes.
* ``1af24c7``, alone, steps in series: the same result in 35 minutes.
* ``443945c``, alone, with the grade's flows, the mutant copy and the
  proofs in the background beside release 1.0's steps: the same result in
  28 minutes.

Later commits
-------------

Commits after ``ab70804`` change documents, the run records and the
sign-off excerpts, and add the mutant cases and proofs with their make
include and CI steps (``862ff68``), which the landing checks ran. Apart from
that include line in the Makefile, none changes a file that the release run
reads to build or judge a layout.

Not run
-------

* The hand-off views of either grade were not read into a chip-level
  floorplan; the pin and outline checks stand in for that.
* No metal-only change has been tried on the spare cells.

