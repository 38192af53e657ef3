Top: first layouts
==================

The last run uses the lane's own abstract (build/lane/lane.lef, lane.gds,
lane_{slow,typical,fast}.lib of 11:45, 160.002 x 107.19 um) and the RTL of
12:00. Commands, from /work/main, 4 threads each::

  make prescreen-final
  make prescreen-report REPORT_STAGE=3_place   (and 4_cts, 5_route)
  signoff run signoff/prescreen.toml --early build/prescreen/placed.def --out build/signoff/prescreen.early
  signoff run signoff/prescreen.toml --only slack,clocks,electrical,placement,grid,macros,routing,power,ir,crossings -j 4
  make check-floorplan-prescreen check-scan-prescreen check-banned-prescreen check-slvt-prescreen check-flat-timing

Synthesis to final GDS takes about 3 minutes. Logs: records/real4.log
(flow and reports), records/signoff_real2.log (sign-off), records/real1.log
and records/signoff_real1.log for the run before the port buffers were kept.

Earlier runs used two stand-ins, before the abstract existed (both here,
neither committed): views/ from lane_standin.tcl (171 x 114 um as planned,
clock pin taken as balanced) and views_lane/ from views.tcl (the lane flow's
6_final.odb of 10:10, written with write_abstract_lef and write_timing_model,
one session a corner). Their runs are records/lanerun*.log and standinrun.log.

Synthesis
---------
15,498 cells, 4,757 registers (all DFFHQN, SDFH after the swap).
Estimate: both clocks met, clk_core with 5 ps to spare
(u_reorder.repeats_valid -> u_stats.repeat_sum[31]).

Cells and area
--------------
Std-cell counts and area (um2) from make prescreen-report::

  stage     logic          flops         buffers         taps, decap, fill
  placed    10,748   905   4,757  1,736  3,462     284   12,191      356
  routed    10,753   902   4,757  1,740  12,022  1,050   249,829  67,486

Macros 74,915 um2 (4 lanes, 5 memories). The L-shaped core is 150,764 um2;
cells, taps and macros fill 51.9% of it at placement. The top's own cells
take about 5% of the free rows, and the final fill puts decap into the rest.
Hold buffers: 4,420 in all, most of them on scan inputs. Tree on clk_core:
latency 254 to 500 ps, since the lanes' clock pins lead by their own
insertion; timer spread of the registers 82.8 ps with derates. clk_fabric
88 to 89 ps.

Slack
-----
From make prescreen-report (ps, WNS / TNS / failing endpoints)::

  stage            clk_core setup SS   clk_core hold FF     clk_fabric setup SS
  placed           +31.3 / 0 / 0       -6.0 / -159 / 44     +167.5 / 0 / 0
  tree built       +26.5 / 0 / 0       +15.0                +108.4
  routed           +54.1 / 0 / 0       +17.6                +106.6

Hold is not repaired before the tree. The goal for the placed top (clk_core
WNS no worse than -36 ps, clk_fabric met) holds with 31 ps to spare.

Sign-off with signoff/prescreen.toml (records/signoff_real2.log): early on
placed.def PASS (lock, placement taps, sdc, constrained, exceptions). On the
final layout placement, crossings, slack (setup +50.1 ps, hold +17.2 ps),
electrical, grid, power (56.4 mW, lanes not counted), clocks, routing, macros
and ir (VDD 0.98%, VSS 0.89%) PASS. The run before it failed electrical on
s_axis_tvalid and crossings on entries the draft lacked; both are mended
below. records/real4.log repeats the flow on the files as they stand and
gives the same figures.
Own checks: floorplan 28/28, scan shift 40/40 chains, banned cells 0, SLVT
share 6.8%. Flat timing of the two levels: setup SS +54.1 ps, hold FF
+12.1 ps; its unannotated check fails on 156 nets inside the lanes, driven
by FAx1 CON pins.

Worst paths
-----------
Placed, SS, clk_core, +31.3 ps (ideal clocks), a long path in the RTL::

  u_reorder.repeats_value[0]/QN (111 ps into 5.2 fF) -> OR3 -> FA -> FA ->
  OA332 -> OR3 -> OA331 -> OR5 -> OR2 -> OR3 -> OR4 -> XOR2 -> AND2 (reset)
  -> u_stats.repeat_sum[24]/D, 620.6 ps against 651.9 required.
  rtl/stats.sv: repeat_sum <= repeat_sum + {21'd0, repeats_value} under
  if (repeats_valid), a 32-bit sum in one cycle; the four class counters
  (count_bypass <= count_bypass + 32'd1 and the like) came next in the run
  before at +45.0 ps with 19 cells from u_stats.taken. These are 12 to 19
  levels, at and beyond the 12 to 15 that the RTL rules allow for one cycle.
  Sums split into two halves with a registered carry would bring them back
  under.

Routed, SS, clk_core, +54.1 ps: u_stats.count_framing[1] ->
  u_stats.count_framing[30], the same counters.

A long path in the RTL that set the placed slack while rst_core_n stood on
the west edge (placed +18.1 ps, -42.5 ps after the tree before the routing
repair, views_lane): the raw port rst_core_n reaches the load enables of the
25 threshold flops and the 160 snapshot payload flops through logic::

  rtl/cdc_core.sv   assign end_rst_n = rst_core_n && fabric_reset_n;
  rtl/cdc_ack.sv    assign take = rst_n && armed && req_seen && !ack;
                    (u_thresh: thresh_take loads cfg_h0_bypass, cfg_h1_strong,
                    cfg_rep_fast)
  rtl/cdc_req.sv    assign load = rst_n && start && idle;
                    (u_snap_data: snap_load loads snap_payload[159:0])
  Path: rst_core_n -> 5 buffers -> AND2 -> INV -> OR4 -> INV -> buffer
  (fanout 26) -> AO32 -> OR2 -> u_cdc_core.cfg_rep_fast[8]/D, 636 ps against
  665 required. With 45% of the period spent outside, the reset has 343 ps
  to reach the register block, pass five gate levels and fan out. Moving the
  pin next to the register block took it off the top of the list. A
  registered end_rst_n (one flop per domain, as the lanes get lane_rst_n)
  would take the port out of these cones.

Cause and fix
-------------
* rst_core_n was merged deep into the adder logic of u_stats.repeat_sum
  (placed -30.0 ps with the stand-in). Synthesis now puts each register's
  reset in a gate right before its data pin (set_reset_gates -as_written).
* The lane 3 result reached u_tags3 through 600 ps of buffered wire (placed
  -53.2 ps, stand-in). Setup is now repaired once after detailed placement.
* scan_en got chains of rebuffers for a 714 ps setup that only matters at the
  10 ns shift period. The flow times only hold from scan_en and test_mode;
  sign-off holds both by case analysis.
* Sign-off missed setup by 30 ps on rst_core_n -> u_sync_core_reset.sync_meta.
  The port's delay counts from the mean register arrival (about 480 ps), but
  its crossing bound did not. The bound now adds the domain's mean arrival.
* 273 SLVT scan flops, which the kit update bans, came from repairs in steps
  that do not set the dont-use list (floorplan, detailed placement). A hook
  now sets it before every repairing step.
* Flat hold missed by 7.8 ps on s_axis_tdata -> u_intake.beat_data. The
  post-route repair keeps 15 ps of hold and 20 ps of setup margin.
* rst_core_n moved from the west edge to the register block (above).
* Sign-off's ir failed at 2.23% on VSS (limit 2%), 15.6 mV at the reorder
  queue, whose current climbed a single via stack. The queue now has its own
  grid of M6 and M7 straps and M8/M9 run at 10.8 um: 1.29% with 80 mW
  counted for each lane (own rerun of sign-off's drop script), 0.74% at
  sign-off without lane power.
* Sign-off's electrical check failed on s_axis_tvalid: the repair after the
  tree had folded its input buffer into a gate (remap4635). The nets between
  ports and their buffers are now left alone by repairs; every non-clock
  port meets only a buffer in the final DEF.
* Sign-off's crossings check found 196 crossings with no entry. The draft
  configuration now lists the request, acknowledge and status synchronizers,
  the reset echoes and the two payloads as qualified by their requests.

::

  fix                          before                      after
  reset gate at the data pin   placed -30.0 ps (stand-in)  path gone
  setup repair after placing   placed -53.2 ps (stand-in)  +29.2 ps
  reset bound with latency     sign-off setup -30.0 ps     PASS, +33.9 ps
  dont-use in every step       273 SLVT flops              0
  route repair margins         flat hold -7.8 ps           +12.3 ps
  rst_core_n by the registers  placed +18.1, routed +21.3  +50.6, +62.1 ps
  queue grid, M8/M9 at 10.8    ir VSS 2.23%                0.74%
  port nets left alone         1 port without a buffer     0

Open and unchecked
------------------
* Not run: bench, gatesim, equiv, rtl, structure, drc, lvs, levels and the
  whole sign-off. Power counts no lane power yet (the lanes' Liberty carries
  none and their own sign-off run was not there).
* The lane is 160 x 107 um, not the planned 171 x 114. The stack is centred,
  so the north and south margins are 20.2 um instead of 10; channels stay
  12 um at most (11.99 after rounding).
* the layout tool reports 60 markers (DRT-9950) between the verdict pins and the notch
  edge, which it counts as an obstruction. Sign-off's routing check passes.
* 4,420 hold buffers for 4,757 flops, mostly on scan inputs.
* The flow's placement slack uses ideal clocks; after the tree the reset
  port paths lose 50 to 70 ps to the spread between the reference register
  and their own flops.
