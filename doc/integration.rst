Integration notes
=================

These notes are for the chip team that places ``prescreen`` next to the
compressor dispatcher. Ports and registers are in the Interface note; this
note covers the views, the outline, the pins, clocks, power and test.

Hand-off views
--------------

``make handoff`` builds every view from the checkout into ``build/handoff/``.
Nothing there is committed.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - lane
   * - GDS
     - prescreen.gds (lanes merged)
     - lane.gds
   * - LEF abstract
     - prescreen.lef
     - lane.lef
   * - Liberty, slow, typical and fast
     - prescreen_{slow,typical,fast}.lib
     - lane_{slow,typical,fast}.lib
   * - netlist
     - prescreen.v (lanes as instances)
     - lane.v
   * - parasitics
     - prescreen.spef
     - lane.spef
   * - constraints
     - prescreen.sdc (both modes)
     - lane.sdc (both modes)

The views come from the layouts after the late kit update's ECO. The
Liberty views are written one corner a session, from constraints without a
driving cell, because a session with several corners loaded gives the fast
view the slow clock-to-output. The memories have typical timing views only,
so figures that rest on them are estimates.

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
     - the notch's inner edges
   * - AHB-Lite, irq, scan, test
     - south
   * - clocks and resets
     - west (clk_core, rst_core_n) and south (clk_fabric, rst_fabric_n)

Pin orders are written by the floorplan scripts (flow/prescreen/pins.tcl,
flow/scripts/lane_macros.tcl and the lane's place_pins settings) and are
kept by the ECO, so the views above carry them.

Port timing
-----------

Budgets outside the block, counted from the mean clock arrival at the port
registers: intake 321 ps, verdict 250 ps, AHB-Lite and irq 688 ps, scan 30%
of the shift period. Every output comes from a flop. m_verdict_ready drives
one gate level into the output buffer's pop and load enable. The AHB inputs
pass the address-phase decode into their first flops.

Clocks and resets
-----------------

clk_core (1.4 GHz) and clk_fabric (800 MHz) are asynchronous and may start in
any order. rst_core_n and rst_fabric_n are released on an edge of their own
clock and must be held for at least 8 clk_core and 4 clk_fabric cycles. In
scan shift both clocks run at 100 MHz and test_mode must be high.

Power
-----

VDD and VSS are M9 straps over the whole block, fed from M8 and down to M1
rails. The lanes take their supply at their own M6 straps from M7 straps of
the top. The static drop limit is 2.0% at the top and 1.0% inside a lane, so
the block keeps 3% per rail with the bumps on the M9 straps.

Test
----

40 scan chains: 0 to 31 inside the lanes (8 a lane), 32 to 38 on the top's
clk_core flops, 39 on its clk_fabric flops. Chains invert, because the kit's
scan flops have only an inverted output. scan_en and test_mode are held low
in functional use.
