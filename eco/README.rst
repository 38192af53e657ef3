Kit update ECO
==============

The foundry's yield and model update came after first sign-off. It bars the
xp33 cells at every threshold and the SLVT flops, latches and clock gates,
and it raises wire capacitance per unit length by 12% on M1 to M7, in the
layer RC and in the extraction rules. We take it into the routed lane and top
by a layout ECO, so the RTL, synthesis and floorplan stay as signed off. One
lane ECO serves all four placements (``u_lane0`` to ``u_lane3``).

The derived kit is built from the installed one by ``make kit-update``, which
writes ``setRC.tcl``, ``rcx_patterns.rules`` and ``banned_cells.txt`` into
``build/kit_update/``. The ECO, the timing runs and the lane's views use
these three files only.

ECO round
---------

``eco.tcl`` runs one round on a routed database, the same script for both
levels:

* load both corners' Liberty and the routed database, extract with the
  updated rules and read the flow's constraints with the tree built;
* bar the banned cells and the level's own list of barred cells;
* take the fillers out and open an incremental global route;
* swap every banned instance for an allowed cell of the same function;
* legalize the swapped cells that changed footprint, with every other cell
  locked, and strip the wires of their nets;
* close the global route and route the stripped nets in detail;
* repair setup and hold on the updated extraction, which reroutes what it
  changes (``tools/eco_repair.tcl``);
* fill, join the supplies and write the database, DEF and netlist.

The repair may size, buffer and move cells only. It rebuilds no logic, swaps
no pins and copies no registers, so the frozen logic check holds.

.. list-table::
   :header-rows: 1

   * - banned cell
     - replacement
     - footprint
     - routing
   * - SLVT flop, latch or clock gate
     - LVT twin, else RVT twin
     - same
     - unchanged
   * - xp33 gate
     - next larger size of the same function and threshold
     - may grow
     - nets of the cell routed again

An xp33 gate first takes a size that the level's own list allows (both
levels bar ``*xp*`` and ``*x1p*``), so ``NAND2xp33`` becomes ``NAND2x1``
rather than ``NAND2xp5``. A family that has no such size falls back to the
nearest size that the update allows. A cell with no allowed size stops the
round with its name, because it would need a change of logic.

The lane's routing step keeps 35 ps of setup slack in hand for this update,
so the lane's ECO may spend it and aims at 0 ps of setup and the flow's
10 ps of hold. The top's ECO keeps the margins of the top's routing step,
20 ps of setup and 15 ps of hold.

Lane views
----------

The top's ECO times the lanes by the ECO'd lane's views. ``views.tcl``
writes one Liberty file per corner, each from a session of its own, because
a second corner loaded beside it gives every view the slow clock-to-output.
The constraints are the lane's without ``set_driving_cell``, which would
otherwise count the port driver into every arc. The slow session also writes
the LEF abstract.

Running
-------

The ECO starts from copies of the frozen databases under
``build/eco/LEVEL/start/``, because the flows rewrite their results in place.
``make lane-eco`` rebuilds the frozen lane first if its sources changed, and
``make prescreen-eco`` needs the top's results from ``make prescreen-final``.
To take the present layouts as they stand, add
``-o build/lane/lane_final.gds``.

.. list-table::
   :header-rows: 1

   * - target
     - result under ``build/eco/``
   * - ``lane-eco``
     - ``lane/lane.def``, ``lane.gds``, ``lane.lef``, ``lane_{slow,typical,fast}.lib``,
       ``swaps.tsv``, ``banned.txt``, ``timing.txt``, ``wells.txt``
   * - ``prescreen-eco``
     - ``prescreen/prescreen.def``, ``prescreen.gds``, ``swaps.tsv``,
       ``banned.txt``, ``timing.txt``, ``wells.txt``
   * - ``eco-flat-timing``
     - the top flat with the four lanes, after both sign-off runs
   * - ``eco-test``
     - ``test/LEVEL/``: the ECO on copies seeded with banned cells
   * - ``eco-report``
     - before and after tables of both levels
   * - ``signoff-lane-eco``, ``signoff-prescreen-eco``
     - full sign-off of each level, the lane first
   * - ``signoff-lane-eco-start``, ``signoff-prescreen-eco-start``
     - sign-off's slack of the frozen layouts with the updated rules

Each level's timing is read before the ECO with the kit's rules
(``timing_start_kit.txt``) and with the updated rules
(``timing_start.txt``), and after it (``timing.txt``): both modes, the slow
and fast corners, one session each. The top's start is timed with the lane
views that it was built with.

The sign-off configurations ``signoff/lane_eco.toml`` and
``signoff/prescreen_eco.toml`` include the locked limits unchanged and give
every corner the updated rules. Their ``[frozen]`` table compares the ECO'd
layout with the frozen start and keeps logic, pins, pin order and outline.
The top's lane macro points at the ECO'd lane's views and GDS.

Which tool runs each step is given in ``tools/``.

Run record
----------

The frozen pair is the lane of run r15 and the top built on its abstract,
with the denser M7 and M8 straps over the lanes, as the two flows left them
in ``build/lane`` and ``build/prescreen``. Two earlier pairs went through the
same round while the flows were still changing. The first passed every lane
check but ``rtl``, because the RTL had moved on after its layout. The second
failed only top checks that its frozen start failed as well (unlisted
crossings and unread inputs, the drop and a port buffer), which the top's
own work has since closed or listed.

Neither level holds a banned cell. The lane flow never loads the SLVT
libraries, and both flows bar ``*xp*`` and the SLVT sequential cells, so the
ECO swaps nothing and its work is timing alone. The router's columns come
from ``make eco-report``, the functional mode at the slow and the fast
corner. The shift mode has 3.7 ns of setup slack or more at both levels and
the hold slack of the functional mode.

.. list-table:: Lane (ps)
   :header-rows: 1

   * - figure
     - router, kit rules
     - router, updated rules
     - router, after ECO
     - sign-off, kit rules
     - sign-off, after ECO
   * - banned cells
     -
     - 0
     - 0
     -
     -
   * - instances swapped
     -
     -
     - 0
     -
     - 0
   * - setup WNS / TNS, SS
     - 35.3 / 0
     - 20.2 / 0
     - 20.2 / 0
     - 36.1 / 0
     - 21.4 / 0
   * - hold WNS, SS
     - 30.9
     - 34.7
     - 34.7
     -
     - 30.5
   * - setup WNS / TNS, FF
     - 151.3 / 0
     - 147.8 / 0
     - 147.8 / 0
     -
     - 154.4 / 0
   * - hold WNS, FF
     - 11.3
     - 12.4
     - 12.4
     - 12.1
     - 12.2

.. list-table:: Top (ps)
   :header-rows: 1

   * - figure
     - router, kit rules
     - router, updated rules
     - router, after ECO
     - sign-off, kit rules
     - sign-off, after ECO
   * - banned cells
     -
     - 0
     - 0
     -
     -
   * - instances swapped
     -
     -
     - 0
     -
     - 0
   * - setup WNS / TNS, SS
     - 45.9 / 0
     - 41.0 / 0
     - 41.0 / 0
     - 46.3 / 0
     - 38.5 / 0
   * - hold WNS, SS
     - 44.6
     - 44.6
     - 44.6
     -
     - 44.6
   * - setup WNS / TNS, FF
     - 183.4 / 0
     - 180.0 / 0
     - 180.0 / 0
     -
     - 178.1 / 0
   * - hold WNS, FF
     - 17.5
     - 17.7
     - 17.7
     -
     - 17.5

The sign-off figures before the update are those of the flows' own runs in
the run records. Sign-off's slack of the frozen starts with the updated
rules equals its slack after the ECO at both levels, since the ECO changed
no cell and no wire.

At sign-off the update costs the lane 15 ps of setup slack at the slow
corner and the top 8 ps (5 ps by the router), inside the 30 ps reserve that
the design review set against an expected 15 to 25 ps. The lane's worst path
is the input budget from ``cfg_h0_bypass[0]`` into the classifier, whose
long wire from the west edge takes most of the added capacitance. Hold
gains up to 4 ps, because the slower wires delay the early paths too. With
slack left at every corner the repair had nothing to do at either level, and
the round only placed the fill again. Sign-off's frozen check counts no
cell added, removed, resized or moved and no net rerouted at either level.

The lane signs off. At the top only the wells item of ``lvs`` is left,
which misses the lanes' own taps and stands on the pending list as for the
top's own run, so the top's verdict is open. Its level check finds the
lane's run passed on the same GDS.

.. code-block:: text

   SIGNOFF PASS lane_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN prescreen_eco (not signed off): 29 passed; open: lvs; not applicable: antenna, rebuilt, faults, record
   OPEN  lvs          6 of 7 items passed, 620 s
           fail wells: 4024 n-wells reach no tap (fill every row): ... [open: tool: the same fault as prescreen:lvs:wells, ...]

Flat timing of the top with the ECO'd lane in its four places
(``make eco-flat-timing``), on sign-off's extraction with the updated rules,
meets setup by 30.0 ps and hold by 12.2 ps, against 34.2 ps and 12.1 ps for
the frozen pair with the kit's rules. The worst paths across a lane's edge
keep 37.7 ps of setup and 28.6 ps of hold.

Seeded test
-----------

Because the frozen levels hold no banned cell, ``make eco-test`` seeds
copies of them by hand and routes the seeded nets again, so that each copy
is as clean as a layout routed with the banned cells. 200 x1 gates of the
lane become their xp33 sizes, and at the top 100 gates become xp33 and 100
scan flops their SLVT twins. Each seeded copy fails the banned cell check,
and the ECO must clear it. Sign-off's frozen and routing checks then compare
the result with the seeded copy.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - banned cells, seeded / after
     - 200 / 0
     - 200 / 0
   * - instances swapped (new footprint)
     - 200 (200)
     - 200 (100)
   * - nets stripped and routed again
     - 428
     - 214
   * - worst slack, seeded
     - setup -13.3 ps, SS
     - hold 7.2 ps, FF
   * - same slack after the ECO
     - setup 20.7 ps, SS
     - hold 17.5 ps, FF
   * - sign-off cells added / resized / moved
     - 0 / 200 / 6
     - 149 / 246 / 6
   * - sign-off nets rerouted
     - 104
     - 420
   * - sign-off frozen, routing
     - pass, pass
     - pass, pass

The flops went to their LVT twins in place and needed no new wire. They are
slower to the clock than the SLVT seeds, but faster than the RVT flops that
most of them were, so the top lost hold at the fast corner and the repair
added hold buffers back to the 15 ps margin. The gates went back to x1 and
were legalized with every other cell locked. The router closed the lane with
no violation.

Open points
-----------

* The swap path has run only on the seeded copies, since no real layout
  holds a banned cell.
* An xp33 family with no other allowed size (``AOI333``, ``OAI222`` and the
  like) stops the round with the instance names. Its cure, the
  non-inverting cell and an inverter, is not written.
* Sign-off's wells item at the top counts only the top's own tap master and
  fails on the lanes' n-wells, as in the top's own run. It is on the pending
  list for the ECO's run as well, and the own well-tap check stands in and
  passes on both ECO'd streams.
* The top's router leaves 30 shorts and 30 end-of-line faults on M5 at the
  ``m_verdict_*`` pins on the notch's south edge, where the notch counts as
  an obstruction. They come with the frozen pins, stand in the frozen top
  too, and sign-off's routing check passes them.
* Flat timing's unannotated item fails on 156 carry outputs of the lanes'
  adders that have loads but no parasitics, as it does on the frozen pair,
  where it stands on the pending list.
* The ECO configurations repeat the level configurations apart from the
  layout, the frozen table, the corners and the lane's views. A change in
  ``signoff/lane.toml`` or ``signoff/prescreen.toml`` must be made here too.
* Every round writes a new GDS, so the lane must be signed off again after
  each lane round before the top's level check can pass.
* When a round changes nothing, its DEF can equal the start byte for byte,
  and sign-off's frozen check then refuses to run. The start is therefore
  the flow's own ``6_final.def``, whose header differs.
* The top's start is timed before the ECO with the lane views that it was
  built with. Sign-off's start run takes the ECO'd lane's views instead,
  which differ from those only by the updated extraction.
* ``make lane-eco`` rebuilds the frozen lane first when its sources are
  newer. The runs here took the layouts as they stood, with
  ``-o build/lane/lane_final.gds``.
