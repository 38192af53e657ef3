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
* swap every banned instance by the replacement table, or split it in two
  cells where the table says so;
* legalize the swapped cells that changed footprint, with every other cell
  locked, and strip the wires of their nets;
* close the global route and route the stripped nets in detail, extract
  again and read the constraints again;
* repair setup and hold on the updated extraction, which reroutes what it
  changes (``tools/eco_repair.tcl``), then extract and read the constraints
  once more for the round's own figures;
* fill, join the supplies and write the database, DEF and netlist.

The constraints are read again because the port budgets count from the
register nearest the mean clock arrival, which is chosen when they are read.
A reference chosen on the tree before the swaps differs from the one that a
later timing run chooses, and each register brings its own clock
reconvergence credit to the port paths.

The repair may size, buffer and move cells only. It rebuilds no logic, swaps
no pins and copies no registers, so the frozen logic check holds.

Replacement table
-----------------

``banned_table.py`` reads the kit's Liberty and LEF and writes
``banned_cells.csv``, one row for every banned master at each level (162
masters, 324 rows). ``make eco-table`` writes it again and ``make
eco-table-check`` builds it in ``build/eco_table/``, compares it with the
committed file and compares its masters with ``banned_cells.txt``. A cell is
allowed at a level when the update does not ban it, the level uses its
threshold (lane RVT and LVT, top LVT, RVT and SLVT) and the level's own list
in ``eco.mk`` does not bar it. Both lists bar ``*xp*`` and ``*x1p*``.

.. list-table::
   :header-rows: 1

   * - banned cell
     - replacement
     - rows per level
   * - xp33 gate with an allowed size
     - the same function at the same or the nearest allowed threshold, at the
       nearest allowed drive (``NAND2xp33`` to ``NAND2x1``)
     - 36
   * - xp33 gate without one
     - a split into two allowed cells
     - 84
   * - SLVT flop, latch or clock gate
     - the same cell at LVT, the level's nearest threshold
     - 42

The thresholds are ordered SLVT, LVT, RVT, SRAM, so an SRAM-threshold cell
goes to RVT and an SLVT gate at the lane to LVT. The level's own list bars
``ICG*``, ``DFFHQx4*``, ``DFFLQx4*`` and ``DFFASRHQN*`` for new logic. Their
LVT twins are still used for placed cells, because no other cell has the same
function, and the table notes this in 26 rows. The lane's own clock gates are
``ICGx1`` at RVT already.

A split is found by search over the allowed cells of the nearest threshold.
The output cell is an inverter, or a NAND2 or NOR2 whose second input is one
of the banned gate's pins. The first cell takes the other pins and may take
one pin twice where no cell has the exact count. For example
``AOI333xp33`` becomes ``AO333x1`` and ``INVx1``, ``A2O1A1Ixp33`` becomes
``AO21x1`` and ``NAND2x1``, and ``OAI321xp33`` becomes ``OA33x2`` with ``B1``
on two inputs and ``NAND2x1``. The script evaluates the banned gate's and the
split's Liberty functions on every input vector and stops on any difference.
The ``vectors`` column gives the count, up to 512. In the layout, the first
cell keeps the old name and place, and the output cell (``NAME_eco1``, on the
new net ``NAME_eco_n1``) is placed beside it and legalized.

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
     - ``build/eco_seed/LEVEL/``: the ECO on copies seeded with banned cells
   * - ``eco-table``, ``eco-table-check``
     - ``eco/banned_cells.csv`` written again, or compared in ``build/eco_table/``
   * - ``eco-report``
     - before and after tables of both levels, from ``eco/report.py``, which
       fails when a figure is missing (``--build build/eco_seed --seeded``
       for the seeded test)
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
copies of ``build/eco/LEVEL/start`` with ``tests/seed_banned.tcl`` and runs
the round on them in ``build/eco_seed/LEVEL/``. The seeds are found by query,
so the test follows whatever the start folders hold. Every banned master
that the level's rows can take goes in, at every threshold, so the copies
load the SLVT and SRAM-threshold LEF and Liberty, and the round bars those
thresholds for its repair.

* Two placed cells of the master's own family and pins take the banned
  master (``NAND2x1`` to ``NAND2xp33``, ``SDFHx1`` RVT to SLVT).
* A gate whose family is absent replaces an inverter, with every input on
  the inverter's input. Every banned gate inverts, so the logic holds.
* A flop, latch or clock gate whose family is absent is added as a spare
  beside a scan flop, on its clock, with tied inputs and open outputs.
* One well tap takes the master of each threshold that only the seeds bring
  (SLVT and SRAM at the lane, SRAM at the top), and it stays through the
  round.

The tap is needed because sign-off's logic item loads Liberty only for the
thresholds that the level's synthesis netlist or final layout holds. Without
it, the lane's round leaves no SLVT cell, so the item read the 85 SLVT cells
of the seeded copy as unknown cells. Each one then counted as removed, with
every register behind the 20 seeded SLVT clock gates, which gave 6287
changes. The SRAM-threshold seeds were read only because 28 SRAM decaps of
the seed's fill, whose LEF class is not a spacer, stayed in the layout.

The nine SLVT two-bit and four-bit flops (``DFFHQNV2X``, ``DFFHQNH2V2X`` and
``DFFHQNV4X``, three sizes each) cannot be seeded, because they need a site
two rows high, which neither level has. Their 18 table rows are untested,
and the test prints their count and names with its result.

The seeded nets are legalized and routed again. Each seeded copy must fail
the banned cell check with exit code 1, and after the round the check must
pass and every seeded master must appear in ``swaps.tsv``. Sign-off's frozen
check compares each round with its seeded copy (``make eco-test-signoff``,
folders ``build/signoff/eco_seed_LEVEL``).

The figures below are of ``make eco-test`` and ``make eco-test-signoff``
with the round that reads its constraints again and the seed with the well
taps.

.. list-table:: Seeded test, ``build/eco_seed`` (ps)
   :header-rows: 1

   * - figure
     - lane
     - top
   * - banned masters seeded / not seedable (of 162)
     - 153 / 9
     - 153 / 9
   * - banned cells, seeded / after
     - 198 / 0
     - 181 / 0
   * - banned cells after, top with the lane in its four places
     -
     - 0
   * - swapped, same footprint / new / split
     - 47 / 67 / 84
     - 37 / 60 / 84
   * - of which SLVT flop / latch / clock gate
     - 21 / 6 / 20
     - 21 / 6 / 10
   * - router: cells added / removed / resized / moved
     - 988 / 0 / 376 / 101
     - 191 / 0 / 228 / 67
   * - sign-off: cells added / removed / resized / moved
     - 988 / 0 / 376 / 99
     - 191 / 0 / 228 / 67
   * - nets stripped by the swaps / sign-off nets rerouted
     - 477 / 2641
     - 433 / 737
   * - setup WNS / TNS, SS func, seeded
     - -569.1 / -22196.1
     - -42.6 / -181.1
   * - setup WNS / TNS, SS func, round's own figure
     - 1.4 / 0
     - 22.0 / 0
   * - setup WNS / TNS, SS func, after
     - 1.3 / 0
     - 21.6 / 0
   * - hold WNS, FF func, seeded / after
     - 8.0 / 11.3
     - 3.2 / 18.2
   * - setup WNS, SS shift, after
     - 3717.0
     - 6530.7
   * - hold WNS, FF shift, after
     - 11.3
     - 18.2
   * - sign-off frozen (logic, pins, pin order, outline)
     - pass
     - pass

The slack figures come from ``timing_start.txt`` and ``timing.txt`` of each
folder, and the round's own figure from its ``eco.log``. The lane's seeded copy is far off at the slow corner, because a
thin gate with nine inputs on one net now drives what an ``INVx1`` drove.

The top passes. Its frozen logic item passes with the 84 splits, so a split
into a first cell and an inverter, NAND2 or NOR2 counts as a change that the
item allows.

Both levels pass. The lane's round and the separate timing session now
agree within 0.1 ps. Before the constraints were read again, the round
closed at +2.4 ps by its own figure and the timing session found -2.6 ps on
``u_classifier.res_h0[6]`` to ``res_h0[6]``. The round had kept the port
budgets' reference register chosen on the seeded copy
(``u_estimator.g_counter[3].u_byte_term.term[20]``). Timed against that
register, the final layout gives +2.4 ps, against the register that a
session on the final layout chooses it gives -2.6 ps, and the 5 ps is the
difference in clock reconvergence credit. The lane's zero setup margin is
kept.

The reference register can still change with small differences of
extraction. In the earlier run, a one-corner session in the functional mode
chose different registers on the round's own extraction and on the separate
one of the same layout, and the path's slack differed by 2.7 ps. The lane's
+1.3 ps holds for this layout and its extraction only.

Open points
-----------

* The swap path has run only on the seeded copies, since no real layout
  holds a banned cell.
* The run record above is of the earlier round, which chose replacements by
  name. The table-driven round has run only on the seeded copies. ``make
  lane-eco prescreen-eco`` and both sign-off runs must be repeated before
  ``make eco-report`` can pass, because it now needs ``changes.txt`` and the
  class column of ``swaps.tsv``.
* The nine SLVT two-bit and four-bit flops (``DFFHQNV2X``, ``DFFHQNH2V2X``
  and ``DFFHQNV4X``) need a site two rows high, which neither level has, so
  the seeded test cannot place them and their table rows are untested.
* The port budgets' reference register is chosen anew by every timing run
  and can differ between extractions by a few ps of port slack. The seeded
  lane keeps 1.3 ps, which such a change could take.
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
