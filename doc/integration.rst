Integration notes
=================

``prescreen`` is placed next to the compressor dispatcher as one hardened
block. It holds four copies of the hardened ``lane`` (``u_lane0`` to
``u_lane3``), five memories and the top logic, and it runs on two
asynchronous clocks. Ports and registers are in the Interface note. These
notes cover what the chip team gets from us, and the outline, pins, clocks,
power and test.

Hand-off views
--------------

``make -j4 handoff`` builds every view from the layouts after the late kit
update's ECO and writes them to ``build/handoff/``. Nothing there is
committed. The top is delivered as a block through its GDS, netlists,
parasitics and constraints. We build no abstract or Liberty view of the top
itself.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - lane
   * - GDS
     - prescreen.gds, with the lanes' own streams merged
     - lane.gds
   * - LEF abstract
     -
     - lane.lef
   * - Liberty, slow, typical and fast
     -
     - lane_slow.lib, lane_typical.lib, lane_fast.lib
   * - netlist for timing and simulation
     - prescreen.v, the lanes as instances of ``lane``
     - lane.v
   * - netlist with taps, fill and decap, and supply connections
     - prescreen_physical.v
     - lane_physical.v
   * - parasitics, slow, typical and fast
     - prescreen_slow.spef, prescreen_typical.spef, prescreen_fast.spef
     - lane_slow.spef, lane_typical.spef, lane_fast.spef
   * - constraints
     - prescreen_func.sdc, prescreen_shift.sdc
     - lane_func.sdc, lane_shift.sdc

``work/`` beside the views holds the logs of the sessions that wrote them, and
``test/`` the spoilt copies of ``make handoff-test``. Neither is part of the
hand-off.

Parasitics
~~~~~~~~~~

The kit update comes with one set of extraction rules, and the ECO's sign-off
extracts its slow, typical and fast corners with it. Each level is therefore
extracted once, and its three SPEF files are the same extraction under three
names. The rules hold 12% more wire capacitance on M1 to M7 than the kit's own.

Liberty and abstract
~~~~~~~~~~~~~~~~~~~~

Each Liberty view is written in a session that holds only its own corner's
cell libraries, because with a second corner loaded every view got the slow
clock-to-output, which hides hold misses at the top. The views are written
from the lane constraints without set_driving_cell, since the timing model
would otherwise count the driving cell into every arc. scan_en and test_mode
are left free there, so the views carry the arcs of both modes. These are the
same views that the top's ECO was timed with.

The abstract keeps the lane's pins where its floorplan placed them, and
``make handoff`` checks their order. The lane has 140 signal pins, all on M4 at the west edge between y = 30.06 and
71.92 um, and two supply pins (see Power).

Constraints
~~~~~~~~~~~

The committed constraints compute their port delays and reset bounds from the
clock tree, with procedures of the sign-off command. The hand-off files are
written by the timer instead, one a level and mode, from the final layout with
its slow-corner parasitics. They stand alone. Every delay is a number, nothing
is sourced, and the only names in them are ports, pins, clocks and library
cells of the delivered netlists. Each port delay counts from the clock
arrival at a named reference register, the one nearest the mean arrival of
its clock (``-reference_pin``). The reset bounds include the mean arrival at
the slow corner as a fixed number. The header names the libraries that were
read.

Checks
~~~~~~

``make handoff`` fails unless every check passes. ``make handoff-test`` runs
each check once on a copy spoilt by a generator in ``tests/cases/`` and
expects it to fail.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
     - bad input
   * - files
     - every view above is present and not empty
     - one view emptied and one left out
   * - banned cells
     - no netlist, with or without physical cells, holds a cell that the kit
       update bans
     - one inverter of the lane netlist made ``INVxp33``
   * - pin order
     - the LEF's signal pins, taken edge by edge, stand in the order of the
       lane's pin placement (``3_2_place_iop.tcl`` of the lane flow)
     - two pins' shapes swapped
   * - stand-alone SDC
     - every line is an SDC command on object queries, with no Tcl variable,
       and every port delay is a number
     - a ``source`` of the sign-off command's file and a delay from its
       procedures
   * - read-back
     - the written SDC reads into the timer with no warning or error, and
       gives the same worst setup and hold slack, within 0.01 ps, as the
       committed constraints on the same layout
     - a set_load on a missing port, and the clock 10% faster

Read-back figures at the slow corner, from ``make handoff`` in the clean clone
of the release run, on its ECO'd layouts (worst slack in ps, equal with both
sets of constraints):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup
     - hold
   * - lane
     - func
     - 20.2
     - 34.7
   * - lane
     - shift
     - 3734.6
     - 34.7
   * - prescreen
     - func
     - 20.4
     - 42.2
   * - prescreen
     - shift
     - 6543.2
     - 42.2

These figures repeat the router's own timing of the same layouts. Sign-off's
extraction gives the top 32.9 ps of setup after the ECO.

Outline and pins
----------------

The block is an L: a 482.5 x 386 um bounding box with the northeast corner
(x 289.5 to 482.5, y 212.3 to 386) left for the compressor dispatcher. The die
is drawn as that polygon, so the notch holds no cell, wire or pin of ours.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
   * - intake (s_axis_*)
     - west
   * - verdict (m_verdict_*)
     - the notch's south edge
   * - AHB-Lite, irq, scan, test
     - south
   * - clocks and resets
     - west (clk_core) and south (clk_fabric, rst_core_n, rst_fabric_n)

The top's pin placement is set by its floorplan scripts and kept by the ECO,
as is the lane's.

Lane placement
~~~~~~~~~~~~~~

The lane is 160.002 x 107.19 um. Lanes 0 to 2 stand in a column east of the
sampler strip, centred on the die's height with channels of 12 um between
them (11.994 um once the corners are put on the track grid).
Lane 3 stands east of lane 2 under the notch. Every lane is placed unmirrored,
so its pins face west. Positions are the lower-left corners of the placed
(FIXED) instances in the top's DEF after the ECO.

.. list-table::
   :header-rows: 1

   * - instance
     - x, um
     - y, um
     - orientation
   * - u_lane0
     - 108.486
     - 258.576
     - R0 (N)
   * - u_lane1
     - 108.486
     - 139.392
     - R0 (N)
   * - u_lane2
     - 108.486
     - 20.208
     - R0 (N)
   * - u_lane3
     - 280.476
     - 20.208
     - R0 (N)

The four sample buffers stand west of the lanes, mirrored (MY) so that their
pins face east toward the lanes' feed pins, and the reorder queue stands under
the notch's south edge below the verdict pins.

Clocks and resets
-----------------

clk_core and clk_fabric are asynchronous and may start in any order. In scan
shift both run at 100 MHz and test_mode must be high.

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - setup uncertainty
     - hold uncertainty
   * - clk_core (top and lane)
     - 714 ps (1.4 GHz)
     - 10 ns
     - 21 ps
     - 8 ps
   * - clk_fabric (top)
     - 1250 ps (800 MHz)
     - 10 ns
     - 38 ps
     - 8 ps

Clocks are propagated. Paths between the two clocks are bounded at the
shorter period, without clock latency, and their hold is not timed. Every
delay is derated by 0.95 early and 1.05 late, and the memories' cell delays
by 0.90 and 1.10.

rst_core_n and rst_fabric_n are released on an edge of their own clock. Each
must be held low for a minimum time that covers the other domain's two-flop
synchronizer and one clock of margin.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - bound into the other clock, func
     - bound, shift
   * - rst_core_n
     - 8 clk_core cycles
     - 1518.1 ps to clk_fabric
     - 13483.1 ps
   * - rst_fabric_n
     - 4 clk_fabric cycles
     - 1491.9 ps to clk_core
     - 13089.9 ps

Each bound is the mean register arrival of the reset's own clock, plus the
port budget of its interface, plus one crossing (the shorter period). The
figures are those of the release hand-off run above, where the mean
arrivals at the slow corner were 483.1 ps for clk_core and 89.9 ps for
clk_fabric.

Port timing
-----------

Budgets are the time that the chip may spend outside the block, counted from
the mean clock arrival at the port registers. Every minimum delay is 0.
Inputs are driven by BUFx4_ASAP7_75t_R and every output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - s_axis_*, s_axis_tready, rst_core_n
     - clk_core
     - 321 ps
     - 3000 ps
   * - m_verdict_*
     - clk_core
     - 250 ps
     - 3000 ps
   * - ahb_*, irq, rst_fabric_n
     - clk_fabric
     - 688 ps
     - 3000 ps
   * - scan_in and scan_out 0 to 38
     - clk_core
     - 214.2 ps (30% of the period)
     - 3000 ps
   * - scan_in and scan_out 39
     - clk_fabric
     - 375 ps (30% of the period)
     - 3000 ps
   * - scan_en, test_mode
     - both
     - held at 0
     - 3000 ps

Every output comes from a flop. m_verdict_ready drives one gate level into the
output buffer's pop and load enable. The AHB inputs pass the address-phase
decode into their first flops.

The lane's inputs go straight into flops and its outputs come from flops. On
a channel path from a top flop to a lane flop the top takes 60% of the period
(428.4 ps in func, 6000 ps in shift) and the lane keeps 40%.

Estimates
~~~~~~~~~

The register files in the lanes (fakeregfile_64x64, fakeregfile_128x64), the
sample buffers (fakeram7_64x256) and the reorder queue (fakeram7_64x28) have
typical timing views only. At the slow and fast corners they are timed with
those views and the 10% derate, so every slack on a path into or out of a
memory is an estimate there. The lane's Liberty arcs start or end at the
lane's port flops and pass through no register file, so the views themselves
are not estimates. The worst paths behind the read-back figures above, as the
ECO's own timing reports of the same layouts name them, start and end at
flops and ports, not at a memory.

Power
-----

VDD and VSS are M9 straps over the whole block, running north to south, 1.6 um
wide at a 10.8 um pitch for each net. They are the block's supply pins. The
grid is fed down through M8, M7, M6 and M5 to the M1 and M2 rails. Each lane
takes its supply at its own M6 straps (0.288 um wide, 5.4 um pitch, twenty a
net) from M7 straps of the top at a 2.7 um pitch over the lane. The static
drop limit is 2.0% at the top and 1.0% inside a lane, so the block keeps 3%
per rail with the bumps on the M9 straps.

Test
----

40 scan chains: 0 to 31 inside the lanes (8 a lane), 32 to 38 on the top's
clk_core flops, 39 on its clk_fabric flops. Chains invert, because the kit's
scan flops have only an inverted output. scan_en and test_mode are held low
in functional use.

1.5 GHz grade
-------------

The grade (levels ``lane_1500`` and ``prescreen_1500``) is the same RTL at
W = 8, laid out again at a clk_core period of 0.666 ns on the kit as its late
update left it. It drops into the same chip floorplan, so the chip team can
swap the views and keep its own floorplan.

Same as release 1.0:

* Outlines (lane 160.002 x 107.19 um, top L in 482.5 x 386 um with the same
  notch), layers (lane M1 to M6, top M1 to M7, M8 and M9 for power), grid
  and supply pins.
* Every pin of both levels in the same place, layer and shape. The grade's
  lane LEF passes the pin order check against release 1.0's lane pin
  placement, and the top places its 732 pins where release 1.0 has them.
* Lane placements and orientations, memory places, scan chains (40), reset
  scheme and clk_fabric at 800 MHz.

Different:

* clk_core at 0.666 ns. The port budgets keep their shares of the period:
  intake 300 ps, verdict 233 ps, AHB-Lite and irq 688 ps as before. The
  committed constraints give these when ``CLK_CORE_PERIOD`` is 666, and the
  grade's hand-off SDC holds them as numbers.
* Cells: no xp33 cell and no SLVT flop, latch or clock gate anywhere. SLVT
  logic cells are used where timing needs them (7.1% of the lane's cells,
  9.1% of the top's). Flops and the clock trees stay RVT and LVT.
* Wires are estimated and extracted with the kit update's rules from
  placement on. There is no ECO.
* Spare cells for later metal-only changes (below).

``make handoff`` builds the grade's views beside release 1.0's, with the same
names and the same checks, into ``build/handoff_1500/``, from the grade's
final layouts and one extraction of each level by the updated rules.

Read-back figures at the slow corner, from ``make handoff`` in the clean
clone of release 1.1's run, on the grade's final layouts (worst slack in ps,
equal with both sets of constraints):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup
     - hold
   * - lane_1500
     - func
     - 32.8
     - 32.5
   * - lane_1500
     - shift
     - 3770.1
     - 32.5
   * - prescreen_1500
     - func
     - 21.5
     - 41.0
   * - prescreen_1500
     - shift
     - 6547.1
     - 41.0

Spare cells
~~~~~~~~~~~

Each group is a fixed set of common cells with every input tied low through
its own TIELOx1_ASAP7_75t_R cells and every output open: inverters, buffers,
NAND2, NOR2, AND2, OR2, NAND3, NOR3, AOI21, OAI21, AOI22, OAI22, AO22 (with an
inverter this serves as a mux, since the kit has none), XOR2 and XNOR2, and
three DFFHQNx1 flops, all LVT. The flops are clocked by clk_core with D tied
low, so they are timed and reset to a known value after one clock. They are
plain flops and stand on no scan chain. The cells are placed and fixed after
the first global placement, and the gates and ties are dont_touch.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells a group
     - spare cells
     - tie cells
     - share of logic cells
   * - lane_1500, in each lane instance
     - 5, between the bank rows at x 40, 70, 100, 130 and 150 um
     - 90
     - 450
     - 60
     - 1.0%
   * - prescreen_1500
     - 10, in the top's spare rows along the west edge, the south edge, the
       channels and beside lane 3
     - 30
     - 300
     - 40
     - 1.1%

Every spare instance is named ``spare_GROUP_N`` and every tie
``spare_GROUP_tie_N``. The lists below give each cell's master, lower-left
corner and orientation in the level's own coordinates, generated from the
final layouts by ``make spares-lists``, and ``make handoff`` fails if they
differ from the layouts.

.. include:: spares_lane_1500.rst

.. include:: spares_prescreen_1500.rst

Revision 2 (release 1.2)
------------------------

Revision 2 of the grade (levels ``lane_1500_rev2`` and
``prescreen_1500_rev2``) changes the class rule and ID.version (Interface
note, Class, revision 2; Registers) by new wiring on release 1.1's base
layers. Every cell, its place and orientation, the fill, taps and the supply
wiring on M8 and M9 are release 1.1's; only signal wires and vias on M1 to
M7 differ, on the nets that the change lists name and the nets routed again
with them.

What a chip team takes:

* The GDS of both levels. Release 1.1's base masks serve; the metal masks
  up to M7 are new. The lane's metal changes in all four lane instances
  alike.
* The lane's LEF is release 1.1's, byte for byte (checked by ``make
  handoff``), so the chip floorplan and the top's pins stay as they are.
* New Liberty of the lane at three corners, netlists, SPEF of both levels
  and the stand-alone SDC of each mode, written from the revised layouts
  into ``build/handoff_rev2/`` by ``make handoff``. The constraints are
  those of the grade; the targets are unchanged.
* Firmware reads ID (0x50530208 in revision 2) and writes the thresholds
  with revision 2's meanings. Bypass-all is h0_bypass = 0 with rep_fast of
  1,017 or more; rep_fast = 0 bypasses no good block.
* Test: the scan chains are release 1.1's, with no spare on a chain; the
  spare gates now in use are combinational and sit between scan flops, so
  patterns for the revised netlists must be generated again.

Spares used by revision 2 (``in use`` in the lists below, which ``make
spares-lists-rev2`` writes and ``make handoff`` checks against the
layouts): in each lane, 39 of group 0's 90 cells, which rebuild the 11-bit
compare R >= rep_fast and join it into class bit 0's register; in the top, 3
cells of group 4 on the read path of ahb_hrdata[8] and [9]. No tie cell and
no spare flop is in use.

.. include:: spares_lane_1500_rev2.rst

.. include:: spares_prescreen_1500_rev2.rst

Release 1.3: the W = 4 derivative
---------------------------------

The derivative (levels ``lane_w4`` and ``prescreen_w4``) is release 1.0's
block with W = 4 lanes, on the updated kit at 1.4 GHz, with an outline of
its own, so it needs a place of its own in the chip floorplan. Its ports,
port names, clocks, resets, scan scheme and register map are release 1.0's,
with ID 0x50530204 and revision 2's thresholds.

``make handoff`` builds its views beside the earlier releases' into
``build/handoff_w4/``, with the same names and the same checks, from the
derivative's final layouts and one extraction of each level by the updated
rules. The lane's LEF is checked against the pin placement of the
derivative's own floorplan, and the spare lists below against both final
layouts.

Outline and pins:

* Lane: 124.686 x 83.7 um, supply pins on M6, signals on M2 to M6. Its 108
  signal pins are on M4 on the west edge between y = 20.06 and 61.92 um, in
  the order that its floorplan's pin placement wrote. The configuration and
  result pins lie at y = 20.1 to 25.3 um, the feed port (smp_data,
  smp_valid, smp_first, smp_ready) at y = 23.5 to 28.9 um, clk_core at
  y = 39.65 um, and the eight scan chains' ends between y = 25.6 and
  61.9 um. The LEF in the hand-off is the reference for every pin.
* Top: an L in a 370 x 296 um box with the northeast notch of 148 x 133.2
  um (from x = 222 and y = 162.8). Intake pins are on the west edge, the 30
  verdict pins on the notch's south inner edge, and AHB-Lite, irq,
  clk_fabric, resets and scan on the south edge. Signals use M2 to M7, and
  M8 and M9 carry power.
* Lanes, all R0: u_lane0 at (87.264, 201.840), u_lane1 at (87.264,
  106.176), u_lane2 at (87.264, 10.512), u_lane3 at (223.938, 10.512).

Timing and cells:

* clk_core at 0.714 ns with port budgets of 321 ps (intake), 250 ps
  (verdict) and 688 ps (AHB-Lite and irq), clk_fabric at 800 MHz. The
  committed constraints give these when ``CLK_CORE_PERIOD`` is 714, and the
  hand-off SDC holds them as numbers.
* Cells: as the 1.5 GHz grade, with no cell that the kit update bans, and
  the update's extraction rules from placement on.
* Throughput is one block per 96 cycles, and latency is at most 356 cycles
  after a block's last beat without contention.

Firmware and behaviour:

* ID[7:0] reads W (4 here, 8 in releases 1.0 to 1.2). Firmware reads it for
  anything that depends on W.
* To bypass every good block, firmware writes h0_bypass = 0 with rep_fast =
  2,047. This setting holds at every W. R counts up to 1,020 at W = 4, and
  random data gives R of 90 to 120 there (40 to 70 at W = 8), so a rep_fast
  tuned for W = 8 must not be reused unread (Interface note, Release 1.3).
* Each feed holds one 256-bit holding word beside its shift register, so a
  sample buffer read can go out early. A lane therefore sees no bubble when
  the source pauses for 10 to 20% of its beats, and the worst latency stays
  at 352 cycles (Specification, Release 1.3).

Spare cells, listed by ``make spares-lists-w4`` from the final layouts and
checked against them by ``make handoff``: three groups of 90 in each lane's
middle band (at x = 40, 70 and 100 um, y = 39 um) and ten groups of 30 over
the top's own rows, none in use.

.. include:: spares_lane_w4.rst

.. include:: spares_prescreen_w4.rst
