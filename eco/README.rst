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
10 ps of hold. The top's routing step keeps 35 ps, and its ECO aims at
20 ps of setup and the flow's 15 ps of hold.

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
       ``swaps.tsv``, ``banned.txt``, ``timing.txt``
   * - ``prescreen-eco``
     - ``prescreen/prescreen.def``, ``prescreen.gds``, ``swaps.tsv``,
       ``banned.txt``, ``timing.txt``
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

The frozen pair is the lane and the rebuilt top (one tap master, no
kit-update bars, setup margins 40 and 35 ps) that ``make -j2 signoff
SIGNOFF_FLAGS=--release`` built in a clean clone of the release commit. The
tables below are the output of ``make eco-report`` on that clone's build.

The lane holds no banned cell, since its flow maps to RVT and LVT only and
the platform's list bars ``*xp*``. The top held 70 SLVT scan flops (52
``SDFHx1``, 9 ``SDFHx2``, 3 ``SDFHx3`` and 6 ``SDFHx4``). The round swapped
each for its LVT twin in place, with the same footprint, so no cell moved
and no net was stripped, and the repair then had nothing to mend.

Sign-off reports no TNS; with every endpoint met it is 0. Neither level
held an xp33 cell, so the report has no xp33 rows.

The shift rows below hold scan_en at 1, as the constraints did until
release 1.3.1. Since then shift mode times scan_en to every SE pin, and
runs/release-1.3.1.rst gives the shift figures of both levels after the ECO.

lane (build/eco/lane)
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Banned cells after the ECO
   :header-rows: 1

   * - netlist
     - banned cells
     - file
   * - lane netlist
     - 0
     - build/eco/lane/lane.v

.. list-table:: Instances swapped (build/eco/lane/swaps.tsv)
   :header-rows: 1

   * - class
     - instances
   * - SLVT flop
     - 0
   * - SLVT latch
     - 0
   * - SLVT clock gate
     - 0
   * - total (same footprint / new footprint / split)
     - 0 (0 / 0 / 0)

.. list-table:: Changes
   :header-rows: 1

   * - figure
     - router (build/eco/lane/changes.txt)
     - sign-off (build/signoff/lane_eco/report.json)
   * - cells added
     - 0
     - 0
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted (router: stripped by the swaps)
     - 0
     - 0

.. list-table:: Slack
   :header-rows: 1

   * - figure (ps)
     - router, kit rules (build/eco/lane/timing_start_kit.txt)
     - router, updated rules (build/eco/lane/timing_start.txt)
     - router, after ECO (build/eco/lane/timing.txt)
     - sign-off, kit rules (build/signoff/lane/report.json)
     - sign-off, updated rules (build/signoff/lane_eco.start/report.json)
     - sign-off, after ECO (build/signoff/lane_eco/report.json)
   * - setup WNS, SS, func
     - 35.3
     - 20.2
     - 20.2
     - 36.1
     - 21.4
     - 21.4
   * - setup TNS, SS, func
     - 0.0
     - 0.0
     - 0.0
     - n/a
     - n/a
     - n/a
   * - hold WNS, FF, func
     - 11.3
     - 12.4
     - 12.4
     - 12.1
     - 12.2
     - 12.2
   * - setup WNS, SS, shift
     - 3749.7
     - 3734.6
     - 3734.6
     - 3750.5
     - 3735.8
     - 3735.8
   * - setup TNS, SS, shift
     - 0.0
     - 0.0
     - 0.0
     - n/a
     - n/a
     - n/a
   * - hold WNS, FF, shift
     - 11.3
     - 12.4
     - 12.4
     - 12.1
     - 12.2
     - 12.2

prescreen (build/eco/prescreen)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Banned cells after the ECO
   :header-rows: 1

   * - netlist
     - banned cells
     - file
   * - prescreen netlist
     - 0
     - build/eco/prescreen/prescreen.v
   * - prescreen with the lane in its 4 places
     - 0
     - build/eco/prescreen/prescreen.v and build/eco/lane/lane.v

.. list-table:: Instances swapped (build/eco/prescreen/swaps.tsv)
   :header-rows: 1

   * - class
     - instances
   * - SLVT flop
     - 70
   * - SLVT latch
     - 0
   * - SLVT clock gate
     - 0
   * - total (same footprint / new footprint / split)
     - 70 (70 / 0 / 0)

.. list-table:: Changes
   :header-rows: 1

   * - figure
     - router (build/eco/prescreen/changes.txt)
     - sign-off (build/signoff/prescreen_eco/report.json)
   * - cells added
     - 0
     - 0
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 70
     - 70
   * - cells moved
     - 0
     - 0
   * - nets rerouted (router: stripped by the swaps)
     - 0
     - 47

.. list-table:: Slack
   :header-rows: 1

   * - figure (ps)
     - router, kit rules (build/eco/prescreen/timing_start_kit.txt)
     - router, updated rules (build/eco/prescreen/timing_start.txt)
     - router, after ECO (build/eco/prescreen/timing.txt)
     - sign-off, kit rules (build/signoff/prescreen/report.json)
     - sign-off, updated rules (build/signoff/prescreen_eco.start/report.json)
     - sign-off, after ECO (build/signoff/prescreen_eco/report.json)
   * - setup WNS, SS, func
     - 58.1
     - 41.6
     - 20.4
     - 53.6
     - 48.8
     - 32.9
   * - setup TNS, SS, func
     - 0.0
     - 0.0
     - 0.0
     - n/a
     - n/a
     - n/a
   * - hold WNS, FF, func
     - 17.8
     - 18.1
     - 18.1
     - 17.3
     - 17.8
     - 17.8
   * - setup WNS, SS, shift
     - 6548.6
     - 6543.2
     - 6543.2
     - 6553.7
     - 6548.7
     - 6548.7
   * - setup TNS, SS, shift
     - 0.0
     - 0.0
     - 0.0
     - n/a
     - n/a
     - n/a
   * - hold WNS, FF, shift
     - 17.8
     - 18.1
     - 18.1
     - 17.3
     - 17.8
     - 17.8

The router's and sign-off's figures differ in the reference register of the
port budgets and in the extraction (sign-off extracts every net exactly).
Sign-off's setup at the slow corner:

* The lane loses 14.7 ps to the update (36.1 to 21.4 ps), on the input
  budget from ``cfg_h0_bypass[0]`` into the classifier, whose long wire from
  the west edge takes most of the added capacitance. The ECO changes nothing
  in it.
* The top loses 4.8 ps to the update (53.6 to 48.8 ps) and 15.9 ps more to
  the swap of its SLVT flops (32.9 ps after the ECO, on
  ``u_tags1.entry_valid`` to ``u_reorder.ram_wdata[20]``).
* Hold changes by less than 1 ps at the fast corner at both levels.

The update's cost stays inside the 30 ps reserve at the lane. At the top the
reserve covered the wire update, and the swap of the SLVT flops, which the
reserve was not set for, leaves 32.9 ps.

Both ECO configurations give SIGNOFF PASS under ``--release`` in the same
run, with the frozen check's logic, pins, pin order and outline unchanged.
Flat timing of the top with the ECO'd lane in its four places, on
sign-off's extraction with the updated rules (``make eco-flat-timing``),
meets setup by 32.9 ps at the slow corner and hold by 5.9 ps at the fast
corner, on the intake input ``s_axis_tdata[285]`` (runs/release-1.0.rst).

Seeded test
-----------

Because the frozen levels hold only SLVT scan flops of the banned masters,
``make eco-test`` seeds copies of ``build/eco/LEVEL/start`` with
``tests/seed_banned.tcl`` and runs the round on them in
``build/eco_seed/LEVEL/``. The seeds are found by query, so the test follows
whatever the start folders hold. Every banned master that the level's rows
can take goes in, at every threshold, so the copies load the SLVT and SRAM-
threshold LEF and Liberty, and the round bars those thresholds for its
repair.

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

* The swap path with splits and new footprints has run only on the seeded
  copies; the real top needed only swaps in place.
* The nine SLVT two-bit and four-bit flops (``DFFHQNV2X``, ``DFFHQNH2V2X``
  and ``DFFHQNV4X``) need a site two rows high, which neither level has, so
  the seeded test cannot place them and their table rows are untested.
* The port budgets' reference register is chosen anew by every timing run
  and can differ between extractions by a few ps of port slack. The seeded
  lane keeps 1.3 ps, which such a change could take.
* The top's router leaves 30 shorts and 30 end-of-line faults on M5 at the
  ``m_verdict_*`` pins on the notch's south edge, where the notch counts as
  an obstruction. They come with the frozen pins and are on the pending list
  as a fault of the router. Sign-off's routing and drc checks pass.
* The ECO configurations repeat the level configurations apart from the
  layout, the frozen table, the corners and the lane's views. A change in
  ``signoff/lane.toml`` or ``signoff/prescreen.toml`` must be made here too.
* Every round writes a new GDS, so the lane must be signed off again after
  each lane round before the top's level check can pass.
* When a round changes nothing, its DEF can equal the start byte for byte,
  and sign-off's frozen check then refuses to run. The start is therefore
  the flow's own ``6_final.def``, whose header differs.
* The top's start is timed by the router with the lane views that it was
  built with. Sign-off's start run takes the ECO'd lane's views instead,
  which differ from those only by the updated extraction.
