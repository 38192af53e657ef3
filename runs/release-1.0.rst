Release 1.0 run
===============

The release run is ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean
clone of the repository, with build/ a link to an empty folder under
/var/cache. It rebuilds both levels from the RTL to GDS, builds the kit
update, runs the ECO at both levels, signs off lane, prescreen, lane_eco and
prescreen_eco with the release bars, one at a time, and then runs the own
checks on both pairs, the replacement table check and the seeded ECO test.
``make handoff handoff-test`` followed in the same clone.

First pass
----------

Commit ``5816963``, started 19:54. The layouts were built from nothing: the
lane to GDS in under 3 minutes, the top in about 7. Lane and lane_eco gave
SIGNOFF PASS. The top failed one item of its record check, because the
rebuilt top's figures differed from those recorded for the first layouts::

  FAIL  record       16 of 17 items passed, 0 s
          fail cell_area_um2: 3634.1, recorded as 3710.8 (within 74.2)
  SIGNOFF FAIL prescreen (not signed off): 29 passed; failed: record; ...

The rebuild is a real change of the design (one tap master, no kit-update
bars, new setup margins, runs/prescreen-rebuild.rst), so the figures were
recorded again from the same layouts with ``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` for both
top configurations, and runs/signoff.csv was committed. Make stopped the
remaining targets after the failure. prescreen_eco, already started, passed
every check that it reached before it was stopped (all but drc, levels,
goals and record).

Earlier attempts in clean clones found make faults, fixed before the first
pass: the top asked for the lane's views by a relative path while the
lane rules name them by an absolute one, and under ``make -j2`` some rules
wrote into folders that did not yet exist, and the stock flow's own rules
missed an order (its calls now run with ``-j 1``).

Second pass
-----------

Commit ``a4f1bac``, the first pass's commit with the new record, the
design-review and run notes, and the ECO sign-off runs on 8 cores. Started
21:50 in the same clone; every layout and the ECO were up to date, so only
the sign-off runs and the checks ran.

All four sign-off runs gave SIGNOFF PASS with the release bars, one at a
time, in 88 minutes::

  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS prescreen: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - run
     - setup SS func (ps)
     - hold FF func (ps)
     - setup SS shift (ns)
   * - lane
     - +36.1
     - +12.1
     - +3.75
   * - lane_eco
     - +21.4
     - +12.2
     - +3.74
   * - prescreen
     - +53.6
     - +17.3
     - +6.55
   * - prescreen_eco
     - +32.9
     - +17.8
     - +6.55

The own checks then failed on one item: ``make checks`` ran the banned cell
check on the frozen top, which now holds 70 SLVT scan flops by design, since
the update's bans apply only after the ECO::

  FAIL banned_cells:prescreen 70 (4 banned masters among 276908 instances; build/prescreen/final.def)

The check was taken out of the frozen pair's list (``44d4525``) and the
targets after the sign-off runs were made again in the same clone
(``make -j2 checks checks-eco eco-table-check eco-test eco-test-signoff``,
exit 0). That call also ran the top's ECO round again, because the pulled
eco.mk now dates the start copies; the round's streams equal the hand-off
copies byte for byte. Its results:

* floorplan and scan structure pass at both levels (lane 21 items, top 28),
  and scan shift passes on every chain of both pairs;
* SLVT share: lane 0.0%, top 7.7% (2,074 of 26,803 cells), limit 32%;
* equivalence of both synthesis netlists and both ECO'd netlists with the
  RTL: EQUIVALENT;
* flat timing of the frozen pair on sign-off's extraction: setup +56.1 ps
  at the slow corner, hold +7.0 ps at the fast corner (an intake input);
* flat timing of the ECO'd pair: ``checks-eco`` found the sign-off runs older
  than the rewritten top DEF and took its own extraction (setup +20.4 ps,
  hold +3.6 ps); ``make eco-flat-timing`` on sign-off's extraction gives
  setup +32.9 ps and hold +5.9 ps, both modes passing, 0 unannotated
  drivers with loads;
* banned cells in the ECO'd netlists: 0 at both levels;
* replacement table equal to the one built from the kit, 162 masters;
* seeded ECO test: 153 of 162 masters seeded at each level (nine two-row
  flops cannot be placed), all cleared, frozen checks 4 of 4 at both levels.

Excerpts of the four reports are in runs/signoff/.

Hand-off
--------

``make handoff handoff-test`` in the same clone, with ``-o`` on the ECO's
start copies, the flows' GDS and the kit update, since the ECO's start
rule then copied the frozen results again on every call (fixed afterwards in
``8671e25``). All 20 views were written and every check passed::

  PASS banned_cells:lane 0 (0 banned masters among 95295 instances; build/handoff/lane_physical.v)
  PASS banned_cells:prescreen 0 (0 banned masters among 276908 instances; build/handoff/prescreen_physical.v)
  PASS handoff_pins 0 of 140 pins out of the floorplan's order
  PASS handoff_sdc 0 problems in build/handoff/prescreen_func.sdc
  PASS handoff_readback 0 problems, setup 20.392 hold 42.184 ps; build/handoff/work/prescreen_func.readback.log

Each check failed on its bad input in handoff-test.

Landing checks
--------------

``.ci/run`` in a clean clone of ``710bea6`` (the second pass's layouts and
scripts, before the picture target): 13 passed, 0 failed, and the router's
markers on the top listed, in 26 minutes. The same on ``49441c7``, after the
release documents, in 25 minutes.

Commits after the run
---------------------

``2c27b50`` adds sign-off's slack of the frozen layouts with the updated rules
to ``make eco-report`` (run in the clone for eco/README.rst), ``8671e25``
dates the ECO's start copies, ``44d4525`` takes the banned cell check out of
the frozen pair's checks, and the rest are documents and pictures.

What went unchecked
-------------------

* No single make call ran from a clean build to the end: the first pass
  stopped at the top's record check, and the second pass's checks at the
  banned cell check of the frozen top. Both faults were fixed and the
  remaining targets were made again in the same clone.
* Flat hold at the fast corner is thin on the intake inputs (+5.9 ps after
  the ECO, +7.0 ps before), where the top's own sign-off reads +17.8 ps; the
  flat run counts the port budget from another reference register.
* The router's own DRC markers are read by CI only, not by make signoff.
* Sign-off's figures rest on typical-only memory views at the slow and fast
  corners, and its power and drop on the memories' stated power; both are
  estimates where they touch the memories.
