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

``make -j4 handoff`` builds every view of four hand-offs from their final
layouts and checks them: release 1.0 after the late kit update's ECO in
``build/handoff/``, the 1.5 GHz grade in ``build/handoff_1500/``, revision 2
in ``build/handoff_rev2/`` and the W = 4 derivative in ``build/handoff_w4/``.
Nothing there is committed except the pin tables in ``doc/pins/``, which are
the contract the views are checked against. Both levels are delivered as hard
blocks, each with its abstract and its Liberty views.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - lane
   * - GDS
     - prescreen.gds, with the lanes' own streams merged
     - lane.gds
   * - LEF abstract
     - prescreen.lef
     - lane.lef
   * - Liberty, slow, typical and fast
     - prescreen_slow.lib, prescreen_typical.lib, prescreen_fast.lib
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
   * - pin table (committed)
     - doc/pins/prescreen.csv, prescreen_w4.csv for the derivative
     - doc/pins/lane.csv, lane_w4.csv for the derivative

``work/`` beside the views holds the logs of the sessions that wrote them, and
``test/`` the spoilt copies of ``make handoff-test``. Neither is part of the
hand-off.

Parasitics
~~~~~~~~~~

The kit update comes with one set of extraction rules, and the ECO's sign-off
extracts its slow, typical and fast corners with it. Each level is therefore
extracted once, and its three SPEF files are the same extraction under three
names. The rules hold 12% more wire capacitance on M1 to M7 than the kit's own.

Abstracts
~~~~~~~~~

The lane's abstract is written by the router's abstract writer with every
occupied layer obstructed over the whole lane, M1 to M6 and the implant
layers. It has 140 signal pins (108 in the derivative), all on M4 at the
west edge, and its supply pins on M6 (see Power).

The top is an L, which the writer cannot draw, so ``scripts/top_abstract.tcl``
writes it from the final database. The macro is ``CLASS BLOCK`` with ``ORIGIN
0 0`` and a ``SIZE`` equal to the bounding box. The kit's technology LEF has
no overlap layer, so the outline is given by the obstructions:

* M1 to M7, the top's signal layers, are obstructed over the L as two
  rectangles a layer (the band below the notch and the column west of it).
  Nothing is obstructed in the notch, so the dispatcher and its wiring may
  use it. A comment after ``SIZE`` gives the notch's corners, which no tool
  reads. Place the dispatcher by coordinates.
* The M8 supply straps are obstructions as drawn, one rectangle each, so a
  router that crosses the top on M8 sees them.
* VDD and VSS are pins with their M9 straps as shapes.
* The 730 signal pins have their layer and shape as placed: 528 on M4 at the
  west edge, 172 on M5 at the south edge and the 30 verdict pins on M5 at
  the notch's south edge, whose shapes touch the notch but do not enter it.

As in the lane's abstract, the obstructions on M4 and M5 cover the pins on
those layers. Pin access through them has been shown by routing for the lane
only. No placement or routing of a chip has been tried with the top's
abstract.

.. list-table::
   :header-rows: 1

   * - hand-off
     - size, um
     - notch, um
     - supply straps on M9, VDD / VSS
     - obstructions
   * - release 1.0, the grade, revision 2
     - 482.5 x 386
     - x 289.5 to 482.5, y 212.3 to 386
     - 44 / 45
     - 14 on M1 to M7, 317 on M8
   * - W = 4 derivative
     - 370 x 296
     - x 222 to 370, y 162.8 to 296
     - 34 / 35
     - 14 on M1 to M7, 254 on M8

The abstracts of release 1.0, the grade and revision 2 are the same apart
from their header line.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written in a session that holds only its own corner's
cell libraries, because with a second corner loaded every view got the slow
clock-to-output, which hides hold misses at the top. The views are written
from the committed constraints in their flow form (``SIGNOFF_MODE`` unset)
without set_driving_cell, since the timing model would otherwise count the
driving cell into every arc. scan_en and test_mode are free there, so the
views carry the arcs of both modes. The derates are already inside the arcs
and must not be applied again.

The lane's views are the ones the top's ECO was timed with. The top's views
are written from its final database, that corner's SPEF and the kit's
libraries of that corner, with the lanes timed through this hand-off's lane
view of the same corner. One more line is dropped from the top's copy of the
constraints: the flow's setup false path on scan_en and test_mode, which
would leave the model with their hold arcs alone. Both clocks are defined in
the top's views with their insertion delays on the clock pins.

.. list-table:: Arcs of the top's views, the same at every corner and in every hand-off
   :header-rows: 1

   * - port group
     - ports
     - arcs
   * - intake (with rst_core_n)
     - 528
     - 1,058
   * - verdict
     - 30
     - 60
   * - AHB-Lite (with rst_fabric_n)
     - 87
     - 160
   * - irq
     - 1
     - 2
   * - scan
     - 80
     - 160
   * - test (scan_en, test_mode)
     - 2
     - 8
   * - clocks
     - 2
     - 8

Eight AHB-Lite inputs have no arcs, because the netlist leaves them
unconnected: ahb_htrans[0], ahb_hwdata[7], ahb_hwdata[15] and
ahb_hwdata[31:27]. No register has a field at those bits.

The top's views are read back against the top's own timing. Every port path
is timed at each corner on the final layout (netlist, SPEF, lane views and
the committed constraints in functional mode) and again on a wrapper that
holds ``prescreen`` as one cell of its view, and the slack is compared port
by port. The committed port budgets count from a register clock pin inside
the top, so the layout session writes the wrapper's constraints with that
pin's clock arrival folded into each number. scan_en and test_mode are held
in functional mode and are not compared. The figures below are from the
hand-offs of release 1.3.2's run (``make -j4 handoff handoff-test`` at
commit ``d940774``; worst port slack in ps; the difference is the view's
slack minus the layout's):

.. list-table::
   :header-rows: 1

   * - hand-off
     - corner
     - setup, layout / view
     - hold, layout / view
     - largest difference
   * - release 1.0
     - slow
     - 52.7 / 53.1
     - 55.8 / 56.1
     - +28.0 setup, scan_out[3]
   * - release 1.0
     - fast
     - 180.6 / 180.8
     - 19.3 / 19.3
     - +16.1 setup, scan_out[7]
   * - 1.5 GHz grade
     - slow
     - 9.6 / 10.0
     - 47.0 / 47.4
     - +26.2 setup, scan_out[30]
   * - revision 2
     - slow
     - 9.6 / 10.0
     - 47.0 / 47.4
     - +26.2 setup, scan_out[30]
   * - W = 4 derivative
     - slow
     - 30.1 / 33.2
     - 57.9 / 57.7
     - +21.1 hold, scan_out[34]
   * - W = 4 derivative
     - fast
     - 168.8 / 171.5
     - 21.5 / 20.9
     - +12.6 hold, scan_out[34]

The worst setup and hold through the view agree with the layout within
0.4 ps in release 1.0, the grade and revision 2, and within 3.1 ps in the
derivative. The scan outputs read up to 28 ps optimistic through the view.
Their budgets count from a register deep in the clk_core tree whose early
and late arrivals lie about 60 ps apart at the slow corner, and the wrapper
can fold only one of them into each number. The check allows 30 ps, half
that spread. On the grade the worst scan output reads 34.6 ps of setup on
the layout and 37.9 ps through the view (scan_out[6]), so keep that margin
on outputs launched on clk_core. The cause has not been traced further.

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

Functional mode holds scan_en and test_mode at 0. Shift mode holds only
test_mode, at 1. scan_en is free there with the shift budget outside (30% of
the period at the top, 60% at the lane, whose other ports have that share),
so the timer checks its tree to every scan flop's SE pin and every capture
path at 100 MHz.

Checks
~~~~~~

``make handoff`` fails unless every check passes. ``make handoff-test`` runs
each check once on a copy spoilt by a generator in ``tests/cases/`` and
expects it to fail with its own message.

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
   * - pin contract
     - the lane's LEF and final DEF and the top's LEF and final DEF hold
       exactly the pins of their committed tables: name, direction, layer,
       shape and place, at 1 nm
     - a pin moved by one routing track (lane LEF, top DEF, top LEF), a pin
       dropped, a pin added, a pin on another layer, two pins swapped, a
       missing file
   * - top abstract, read-back
     - the router's LEF reader reads the abstract after the technology LEF
       with no warning or error, and holds the class, size, pins and
       obstructions that the file has
     - a pin shape without its semicolon
   * - top abstract, pins
     - every pin's direction, use, layer and shapes equal the final DEF's
     - one pin moved and another dropped
   * - top abstract, notch
     - no obstruction and no pin shape overlaps the notch, taken from the
       DEF's outline, or lies beyond the die
     - an M3 obstruction stretched over the notch
   * - top abstract, cover
     - the obstructions on each of M1 to M7 cover the whole L, and size,
       origin and class match the die
     - 10 um taken off an M6 obstruction and a size 1 um too narrow
   * - top Liberty, constraints
     - the views' copy of the constraints differs from the committed file
       only by the lines dropped on purpose
     - a copy that keeps the test inputs' false path
   * - top Liberty, arcs
     - every connected port has its arcs at every corner
     - m_verdict_ready's arcs removed
   * - top Liberty, read-back
     - at each corner no port reads more than 30 ps above the layout through
       the view, and every connected port has a path on both sides
     - ahb_hrdata[3]'s clock-to-output made 100 ps faster, and a session
       log cut off
   * - stand-alone SDC
     - every line is an SDC command on object queries, with no Tcl variable,
       and every port delay is a number
     - a ``source`` of the sign-off command's file and a delay from its
       procedures
   * - SDC read-back
     - the written SDC reads into the timer with no warning or error, and
       gives the same worst setup and hold slack, within 0.01 ps, as the
       committed constraints on the same layout
     - a set_load on a missing port, and the clock 10% faster

Read-back figures at the slow corner of release 1.0 after the ECO, from the
hand-off of release 1.3.2's run (worst slack in ps, equal with both sets of
constraints):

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
     - 2435.7
     - 34.7
   * - prescreen
     - func
     - 47.7
     - 43.0
   * - prescreen
     - shift
     - 2378.5
     - 43.0

Shift setup is lower than in release 1.3's hand-off (3734.6 and 6543.2 ps),
because scan_en is now timed. The lane's worst shift path ends on a scan
flop's SE pin, and the top's on u_lane0/scan_en.

These figures repeat the router's own timing of the same layouts, on the
ECO's own extraction with the kit update's rules. Sign-off extracts the
layout itself and gives the top +47.1 ps of setup and +41.5 ps of hold at
the slow corner, 0.6 ps of setup below the hand-off's. On release 1.3's
layout the two differed the other way, +20.4 ps in the hand-off against
+32.9 ps in sign-off, and the same session on sign-off's SPEF then read
+32.9 ps (a scratch session of commit ``89a49e5``), so the extractions
alone differ. The session was not repeated on the new layout.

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

Pin tables
~~~~~~~~~~

Every delivered level has its signal pins in a committed table in
``doc/pins``, and that table is the pin contract with chip integration. A row
gives the pin, its interface, direction, edge and layer, the centre of its
shape (x and y in um) and the shape's width and height. Rows run edge by edge
(west, south, east, north, then the notch edges) and along each edge from the
low coordinate to the high one. Supply pins are not in the tables (see Power).

.. list-table::
   :header-rows: 1

   * - level
     - table
     - signal pins
     - outline, um
   * - lane, release 1.0
     - ``lane.csv``
     - 140
     - 160.002 x 107.19
   * - top, release 1.0
     - ``prescreen.csv``
     - 730
     - L, 482.5 x 386, notch x 289.5 to 482.5, y 212.3 to 386
   * - lane, W = 4 derivative
     - ``lane_w4.csv``
     - 108
     - 124.686 x 83.7
   * - top, W = 4 derivative
     - ``prescreen_w4.csv``
     - 730
     - L, 370 x 296, notch x 222 to 370, y 162.8 to 296

The tables were written once from the final layouts of release 1.0 (after the
kit update's ECO) and of the derivative. The 1.5 GHz grade and its revision 2
have exactly release 1.0's pins at both levels, in the final DEFs and in the
lane's LEF, so they are held to release 1.0's tables.

Every hand-off compares the lane's LEF, the lane's final DEF and the top's
final DEF with the tables, and the top's LEF as well once it is delivered.
Positions are compared exactly at the database resolution of 1000 units per
um. A moved, missing or extra pin, or a pin on another layer, fails the
hand-off and is named in its log.

Edges of the L
^^^^^^^^^^^^^^

The top has two edges more than a rectangle, the inner sides of the notch.
The notch south edge is the die edge at y = 212.3 um (162.8 um in the
derivative) from the notch corner to the east edge. The notch west edge is
the die edge at x = 289.5 um (222 um) from the notch corner to the north edge.
Pins on them are reached from inside the notch, so a notch south edge pin
faces north and a notch west edge pin faces east. Only the verdict pins use
the notch, all on its south edge.

Positions along an edge are y on the west and east edges and x on the south,
north and notch south edges. Every pin shape touches its edge. On the outer
edges the shapes are 0.084 um deep, so their centres lie 0.042 um inside the
die. The verdict shapes are 0.024 x 0.5 um with their centres 0.25 um south of
the notch south edge.

Release 1.0 lane
^^^^^^^^^^^^^^^^

All 140 pins are on M4 at the west edge, between y = 30.06 and 71.916 um. The
pitch is the smallest spacing of neighbouring pins of one interface. Lane
pins share two M4 tracks at least (0.096 um), but the interfaces interleave
and most spacings are uneven.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge, layer
     - range, um
     - pitch, um
     - bit order
   * - sample (smp_*)
     - 67
     - west, M4
     - 30.06 to 41.292
     - 0.096
     - none, smp_data[0] at 31.788 and [63] at 33.996
   * - configuration (cfg_*)
     - 25
     - west, M4
     - 66.924 to 71.82
     - 0.096
     - none, interleaved with the result pins
   * - result (res_*)
     - 28
     - west, M4
     - 67.02 to 71.916
     - 0.096
     - none, res_valid at the north end
   * - scan (scan_in, scan_out)
     - 16
     - west, M4
     - 31.02 to 66.828
     - 0.096
     - bit 0 at the south end, ascending to the north for both buses
   * - reset (rst_core_n)
     - 1
     - west, M4
     - 39.084
     -
     -
   * - clock (clk_core)
     - 1
     - west, M4
     - 50.124
     -
     -
   * - test (scan_en, test_mode)
     - 2
     - west, M4
     - 52.428 (scan_en), 57.324 (test_mode)
     -
     -

Release 1.0 top
^^^^^^^^^^^^^^^

The outer pins stand 4 tracks apart at least (0.192 um on M4 and M5).

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge, layer
     - range, um
     - pitch, um
     - bit order
   * - intake (s_axis_*)
     - 527
     - west, M4
     - 85.02 to 186.012
     - 0.192, without gaps
     - none, s_axis_tdata[0] at 140.316 and [511] at 184.668
   * - clock
     - 2
     - west, M4 (clk_core); south, M5 (clk_fabric)
     - 218.844 (clk_core), 84.444 (clk_fabric)
     -
     -
   * - AHB-Lite (ahb_*)
     - 86
     - south, M5
     - 2.076 to 99.996
     - 0.192
     - none; ahb_htrans[0] stands alone at 2.076, the rest from 75.996
   * - irq
     - 1
     - south, M5
     - 86.172
     -
     -
   * - reset
     - 2
     - south, M5
     - 86.364 (rst_core_n), 86.556 (rst_fabric_n)
     - 0.192
     -
   * - scan (scan_in, scan_out)
     - 80
     - south, M5
     - 100.188 to 282.012
     - 0.192
     - none; three groups, at 100.188 to 113.244, 141.468 to 142.044 and
       279.132 to 282.012 (lane 3's chains)
   * - test
     - 2
     - south, M5
     - 126.492 (test_mode), 282.204 (scan_en)
     -
     -
   * - verdict (m_verdict_*)
     - 30
     - notch south edge, M5
     - 301.5 to 357.18
     - 1.92, uniform
     - m_verdict_valid, m_verdict_ready, then m_verdict_data[0] to [27]
       from west to east

W = 4 derivative lane
^^^^^^^^^^^^^^^^^^^^^

All 108 pins are on M4 at the west edge, between y = 20.076 and 61.932 um,
with 0.096 um between neighbours at least.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge, layer
     - range, um
     - pitch, um
     - bit order
   * - configuration (cfg_*)
     - 25
     - west, M4
     - 20.076 to 25.356
     - 0.096
     - none
   * - result (res_*)
     - 28
     - west, M4
     - 20.172 to 24.972
     - 0.096
     - none, res_valid at the south end
   * - sample (smp_*)
     - 35
     - west, M4
     - 23.532 to 28.908
     - 0.096
     - none, smp_data[0] at 26.028 and [31] at 26.22
   * - scan (scan_in, scan_out)
     - 16
     - west, M4
     - 25.644 to 61.932
     - 0.096
     - bit 0 at the south end, ascending to the north for both buses
   * - reset (rst_core_n)
     - 1
     - west, M4
     - 23.148
     -
     -
   * - clock (clk_core)
     - 1
     - west, M4
     - 39.66
     -
     -
   * - test (scan_en, test_mode)
     - 2
     - west, M4
     - 40.428 (scan_en), 42.636 (test_mode)
     -
     -

W = 4 derivative top
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge, layer
     - range, um
     - pitch, um
     - bit order
   * - intake (s_axis_*)
     - 527
     - west, M4
     - 66.204 to 167.196
     - 0.192, without gaps
     - none, s_axis_tdata[0] at 104.22 and [511] at 167.004
   * - clock
     - 2
     - west, M4 (clk_core); south, M5 (clk_fabric)
     - 167.388 (clk_core), 58.908 (clk_fabric)
     -
     -
   * - AHB-Lite (ahb_*)
     - 86
     - south, M5
     - 2.076 to 73.884
     - 0.192
     - none
   * - irq
     - 1
     - south, M5
     - 58.716
     -
     -
   * - reset
     - 2
     - south, M5
     - 58.332 (rst_fabric_n), 58.524 (rst_core_n)
     - 0.192
     -
   * - scan (scan_in, scan_out)
     - 80
     - south, M5
     - 74.076 to 221.916
     - 0.192
     - none
   * - test
     - 2
     - south, M5
     - 82.524 (scan_en), 108.828 (test_mode)
     -
     -
   * - verdict (m_verdict_*)
     - 30
     - notch south edge, M5
     - 234.012 to 289.692
     - 1.92, uniform
     - m_verdict_valid, m_verdict_ready, then m_verdict_data[0] to [27]
       from west to east

Open item: pin order chosen by the pin placer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The floorplan fixes less than the tables suggest. For each level we write
down:

- the edge of each interface and the layers its pins may use. The top puts
  the intake on the west edge, the verdict on the notch, AHB-Lite, irq, scan
  and test on the south edge, and the clocks and resets on the west or south
  edge. The lane puts every pin on the west edge, facing the sampler strip
  or, for lane 3, the channel that its feed crosses.
- the stretch of the edge for each group. In release 1.0 the intake may use
  y = 20 to 376 um of the top's west edge and clk_core y = 150 to 230, and the
  south edge holds AHB-Lite, irq, clk_fabric and the resets at x = 2 to 100
  and scan and test at x = 100 to 290. The lane's pins are held to the middle
  band of its west edge (y = 30 to 72 um, 20 to 62 in the derivative), away
  from the bank rows.
- the verdict pins alone, pin by pin. They start 12 um east of the notch
  corner and step 1.92 um in the order of the table.

Within each stretch the pin placer chose the order and the exact track, from
the first global placement. That holds for all 512 intake data bits, the
AHB-Lite buses, the scan buses and every lane pin. The grade and revision 2
replay release 1.0's positions pin by pin, but those positions are still the
pin placer's. Only the verdict data is in bit order by design. The lane's
scan buses happen to be in bit order, which nothing holds.

A written order (for example every bus in bit order from a fixed end) would
cost, for each level that takes it:

- a rerun from pin placement onward (placement, clock tree, routing, the
  ECO and sign-off), because the pins are placed ahead of the final global
  placement and every net to them moves.
- for the lane, a new abstract and new timing views. Every top that holds the
  lane must then be placed and routed again, including the channels between
  the stacked lanes and the feed wiring from the sampler strip.
- for the top, rerouting of the intake and bus wiring at the edges and new
  tables, which chip integration must take in place of release 1.0's.

Until that is decided, the tables fix the placer's order as the contract,
and no rebuild may move a pin without a new table.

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

clk_core and clk_fabric are asynchronous and may start in any order, as long
as both run through each reset's minimum length (below). In scan shift both
run at 100 MHz and test_mode must be high.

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

Each reset is asserted at any time, held low with both clocks running for its
minimum length, and released on an edge of its own clock. The length counts
cycles of both clocks, because three cycles of the other clock cover that
domain's two-flop synchronizer and one clock of margin. At the functional
clocks the own count already covers the other clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - bound into the other clock, func
     - bound, shift
   * - rst_core_n
     - 8 clk_core cycles and at least 3 clk_fabric cycles
     - 1518.1 ps to clk_fabric
     - 13483.1 ps
   * - rst_fabric_n
     - 4 clk_fabric cycles and at least 3 clk_core cycles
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
in functional use. In shift, test_mode is held high and scan_en switches
between shift and capture, and sign-off times it at the shift clock.
rst_core_n and rst_fabric_n are held steady through shift and capture,
because test_mode bypasses the reset synchronizers.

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
  lane LEF and DEF and its top's DEF and LEF are held to release 1.0's pin
  tables (doc/pins/lane.csv and prescreen.csv).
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

The shift figures above hold scan_en at 1, as the constraints did before
release 1.3.1. With scan_en timed, the grade's shift setup comes from its
paths to the SE pins (runs/release-1.3.1.rst).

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
rules. Its pins are held to its own pin tables (doc/pins/lane_w4.csv and
prescreen_w4.csv), and the spare lists below are checked against both final
layouts.

Outline and pins:

* Lane: 124.686 x 83.7 um, supply pins on M6, signals on M2 to M6. Its 108
  signal pins are on M4 on the west edge between y = 20.06 and 61.92 um, in
  the order that the pin placer chose (Pin tables). The configuration and
  result pins lie at y = 20.1 to 25.3 um, the feed port (smp_data,
  smp_valid, smp_first, smp_ready) at y = 23.5 to 28.9 um, clk_core at
  y = 39.65 um, and the eight scan chains' ends between y = 25.6 and
  61.9 um. The pin table is the reference for every pin.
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
