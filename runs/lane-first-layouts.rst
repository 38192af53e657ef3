Lane: layouts r1 to r15
=======================

All runs are at full size, slow corner for setup and fast corner for hold,
with scan flops, clock gates, 5% derates and the 21/8 ps uncertainty in. The
flow is run through flow/lane.mk with 8 threads. Slacks in ps. Unless a line
says otherwise, figures come from one report script (the layout tool, estimate from the
placement for placed and CTS databases, global routes for 5_1, extraction with
the kit's rules for 5_2) on the database named.

Utilization is cells and banks over the core; taps add 0.8 points.

Runs
----

::

 run  RTL    die (um)        what changed                      insts  flops  util   placed WNS/TNS    CTS s/h     GRT ovfl  route s/h    DRC
 s1   stub   171.0 x 113.9   stand-in, no setup repair          43983   9709  55.1%   -28.9 / -480     -           -         -            -
 r1   09:41  182.7 x 121.8   first real netlist, no repair      45170   9703  48.4%   -43.0 / -1689    -           -         -            -
 r2   09:41  182.7 x 121.8   setup repair after placement       45270   9703  48.0%   -18.2 / -649     -           -         -            -
 r3   09:46  182.7 x 121.8   RTL update, first tree             45225  10040  48.7%   -46.7 / -620     -82.5 (test_mode)     -            -
 r4   09:54  182.7 x 121.8   test_mode like scan_en in flow     -      10040  -       +20.5 / 0 (f)    +9.0/+10.0  23        -            487
 r5   09:54  160.0 x 107.2   area corrected, straps per slot    -      10040  -       +33.3 / 0 (f)    -           -         -            798
 r6   09:54  160.0 x 107.2   bank x on the M5 grid              44870  10040  63.9%   +30.1 / 0        +7.8/+10.0  -         -            0
 r7   09:54  160.0 x 107.2   kit RC in estimates, macro leaves  44742  10040  63.8%   +22.0 / 0        +7.2/+8.0   2         +9.1/+11.2   0
                             upsized, post-route repair
 r8   09:54  160.0 x 107.2   pins in the middle band only       -      10040  -       +29.0 / 0 (f)    -           0         +8.9/+12.8*  3
 r9   09:54  160.0 x 107.2   M5 blockage beside bank pins       -      10040  -       +31.0 / 0 (f)    -           0         +4.1/+11.3*  0
 r10  09:54  160.0 x 107.2   macros on the tree builder's own  44758  10040  63.7%   +29.7 / 0        +2.3/+8.9   0         +8.7/+12.3   0
                             leaves
 r11  09:54  160.0 x 107.2   rails doubled on M2               44795  10040  63.6%   +29.7 / 0        +10.0/+8.9  0         +9.8/+12.4   0
 r12  09:54  160.0 x 107.2   M5 straps 2.5 um apart            44774  10040  63.8%   +28.4 / 0        +5.4/+9.4   0         +12.1/+12.3  0
 r13  11:16  160.0 x 107.2   estimator re-pipelined (+3 cycles) 45873  10793  65.6%   +30.0 / 0        -           -         -            -
 r14  11:16  160.0 x 107.2   r13 with a 10% late derate in      46331  10793  65.6%   +21.1 / 0        -           -         -            -
                             synthesis (dropped)
 r15  11:16  160.0 x 107.2   r13 with setup margins: 50 ps at   45959  10793  65.4%   +60.6 / 0        +55.2/+9.3  0         +36.7/+12.0  0
                             placement, tree and global route,
                             35 ps after routing
                             (build/lane, current)

::

 (f) the flow's own figure after its setup repair
 * from the post-route repair's own extraction (RCX-0911)

r12 in detail (build/lane)::

 stage      insts   buffers  std area  util    setup WNS  hold WNS (fast)  TNS
 placed     44774     816    6763 um2  63.8%     +28.4       -1.8 (ideal)   0
 cts        46666    2849    6956      64.9%      +5.4       +9.4           0
 grt        47538    3723    7037      65.4%     +10.0      +10.4           0
 route      48686    4871    7103      65.8%     +12.1      +12.3           0
 final (flow report): worst slack +11.99, clk_core period_min 702.0 ps

::

 CTS-0901  Latency 250.9 - 262.7 ps, skew 11.9 ps, largest slew at a register 42.1 ps
 GRT       Total 1654306 / 357012 / 21.58%, overflow 0 / 0 / 0
 DRT       0 violations after detailed route and after the post-route repair
 Scan      8 chains of 1255 flops, 2329 to 3498 um each

Causes and fixes
----------------

The first netlist was sized from synthesis's area, which includes the Liberty
area of the sixteen banks. Taking them out gives 5720 um2 of cells; with the
scan twins (+0.0729 um2 a flop) and the banks' 4120 um2 of LEF area, 62% needs
17050 um2 of core, 160.0 x 106.65 um at 1.5:1. One spare row at the north and
south edges keeps the M5 strap ends inside the die (GRT-0041 on r1 to r4).

Without repair the placed lane missed by 43 ps (r1). Setup repair after
detailed placement took it to -18 ps (r2). The RTL of 09:46 missed by 47 ps
(r3, estimator), and that of 09:54 met at placement with 20 ps or more.

After the tree, test_mode missed the clock gates' SE pins by 82 ps: the gates
sit 120 ps up the tree from the mean arrival that the port budget counts
from. Sign-off holds test_mode constant in both modes, so the flow-only
multicycle that scan_en had now covers test_mode too.

Detailed routing left 487 (r4) and 798 (r5) faults at the west pins of some
pair banks, on M4 against the banks' own supply strips::

  violation type: Short  srcs: net:_10873_ net:VSS
  bbox = (31.6380, 73.3440) - (31.6570, 73.3680) on Layer M4

The router dropped vias on an M5 track over or just east of the pin column,
and their M4 landing reached the strips 48 nm inside the bank edge. Which
banks failed followed their x position against the 48 nm grid. Banks now
start 24 nm past the grid, which puts a track just west of the pins (r6: 0
faults), and an M5 blockage over the first 100 nm of each bank keeps the
vias off the strips (r9: 0 faults after r8 had 3 at one pin). With the stock
5.4 um strap pitch and the new x positions, 22 faults remained at two banks;
strap pairs at a quarter of the slot, one just inside each bank edge, give
every bank the same surroundings (0 faults).

Global routing overflowed on M6 (2 edges, r7) where port nets ran east over
the byte banks: place_pins had put smp_data pins beside the south bank row,
and M6 is the only layer that crosses a bank. Pins now keep to the middle
band (r8: overflow 0).

Hold met on global-route estimates but missed on extracted routes until the
estimates came from the kit's extraction rules, and the post-route repair
now works on extracted parasitics (RCX-0911 Round 1 kept: setup 8.655,
hold 12.319, pins at or over limits 0).

Joining each bank's clock pins to the leaf of its S3 flops (r3 to r9) put
50 fF more on that leaf. Even with the leaf buffer raised to BUFx16f (r7 on) the
leaf came 9 to 17 ps late against its own flops, slews at the slow corner
reached 72 to 104 ps, and sign-off's clock check failed on the r7 layout::

  fail slew/func/TT: 63.692 ps (at most 60), g_byte_bank[7].u_pipe.s3_slot_mask[1]$_DFF_P_/CLK; 6 of 10040 pins over

Clusters of 16 sinks did not help (56 to 69 ps, macro 7 to 13 ps late).
Left on the tree, the layout tool gives each bank a leaf of its own two pins
(BUFx10, slew 37 ps) that arrives within 1 to 11 ps of the S3 flops, so r10
keeps that and the detach and join hooks were dropped.

Sign-off's deck found 36 corner-spacing faults between V1 cuts (V1.S.3) on
the r10 layout, all at the M5 straps, where the grid's stacked vias from the
M1 rails met signal vias. The stock grid doubles the rails on M2 and lands
its vias there; r11 does the same and the deck is clean (seeds 1 to 3).

A static drop run (the layout tool, slow corner, input activity 0.1, the banks at the
1.5 and 2.0 mW of the limits) read 1.42% on VDD and 1.44% on VSS for r11,
against the lane's 1.0%. The worst pins sat in the last 3.4 um of rows west
of byte bank 3, on hold buffers beside its pins, which hung from a strap
4.6 um away. With strap pairs every 2.5 um (r12) the drop is 0.58% and
0.60%, and routing, global routing and timing are as before.

Late kit update
---------------

Timed with eco/kit_update.tcl's derived views (capacitance +12% on M1 to M7)::

              current kit   derived kit
 placed r10     +29.7          +26.2
 routed r10      +8.7           +0.4
 placed r11     +29.7          +22.6
 routed r11      +9.8           +4.3
 placed r12     +28.4          +19.1
 routed r12     +12.1           +8.3

No banned cell (xp33 cells, SLVT sequential cells) is used. The 30 ps
reserve that the review asked for before the update is not there after
routing (12.1 ps on r12).

Worst paths (r12)
-----------------

Slack under 45 ps, slow corner, all in the lane RTL. Gates and logic delay are
along the worst path of each end register.

Placed::

 end register                                        start register                                 slack  gates  logic ps
 u_count.repeats                                     u_count.hit_count            (38 um apart)       28.4    11    487
 g_presence_bank[5].u_bank.repeat_hit                u_exchange.look_bit          (512:1 read)        28.6    12    473
 u_estimator.g_counter[3].u_byte_term.low_sum (E1)   g_byte_bank[1].u_pipe.est_word                   30.0    14    501
 u_estimator.g_counter[3].u_byte_term.term (E6)      ...u_byte_term.product_high                      33.6    16    497
 u_estimator.g_counter[1].u_byte_term.product_low    ...u_byte_term.count_e4      (E5, 6x12)          43.5    11    489
 u_estimator.difference                   (E8)       u_estimator.pair_sum                             43.9    21    552

Routed and extracted::

 u_estimator.g_counter[0].u_pair_term.term (E6)      ...u_pair_term.product_low                       12.1    17    516
 u_estimator.g_counter[3].u_byte_term.product_low    ...u_byte_term.count_e4      (E5, 6x12)          13.1    15    536
 u_estimator.g_counter[0].u_byte_term.product_low    ...u_byte_term.count_e4      (E5)                15.3    14    497
 u_estimator.byte_sum                     (E7)       u_estimator.g_counter[2].u_byte_term.term        15.4    14    506
 u_estimator.difference                   (E8)       u_estimator.pair_sum                             16.0    21    544
 u_estimator.g_counter[1].u_byte_term.term (E6)      ...u_byte_term.product_high                      17.3    17    497
 u_estimator.g_counter[0].u_byte_term.low_sum (E1)   g_byte_bank[1].u_pipe.est_word                   19.3    12    474
 g_pair_bank[2].u_pipe.s3_count_plus                 g_pair_bank[2].u_bank.u_macro/rdata_out          21.4    12    349 (+240 macro)

E8 is difference + byte_sum - pair_sum on 27 bits with the first-word mux in
one cycle, E5 the partial products of estimator_term, E6 their three-term
sum, E7 the four-term sums of the word, E1 the half sums of the bank counts.

What failed or went unchecked
-----------------------------

* Whole sign-off has not been run. The early run passes on the r12
  lane_placed.def (lock, placement, constrained, exceptions, sdc). On the r12
  layout, placement, grid, macros, lvs, electrical, slack, routing, drc and
  clocks pass::

    figures: die_area_um2=17151 core_area_um2=17064 cell_area_um2=6969.4
             wire_length_um=2.0531e+05 period_ns=0.714
             setup_slack_ns=0.016583 hold_slack_ns=0.0122

::

  The deck samples 38 of 187 windows a run; seeds 2 and 3 pass too.
  Function, logic (equiv, rtl, structure, crossings), power and drop were
  not run here; the drop figures above are our own estimate. The banks'
  timing views are typical only.

* The RTL changed twice while these runs were made; r4 onwards use the lane
  RTL committed at 09:55.
* Flow timing after the tree differs by the estimate that each report uses
  (r12: +5.4 here, +6.8 in the flow's log; r10: +2.3 and +7.7). Route
  figures are from extraction.
* The input flops of u_buffer sit 80 to 110 um from their pins, near the
  buffer they write. The path meets (44.6 ps on r12, 10.5 ps on r10), but the
  lane spends much of its 40% on that wire. The worst port path of r12 is the
  output res_h1 (27.8 ps).
* A rebuild of r12 from the project's Makefile (make lane-final) gave the same
  synth.v, lane_placed.def and lane_final.def, byte for byte.
* Views of the lane for the top (LEF, Liberty per corner) are not made by
  this flow yet.

Runs r13 to r15
===============

r15 in detail (build/lane)::

 stage      insts   buffers  std area  util    setup WNS  hold WNS (fast)  TNS
 placed     45959    1049    7041 um2  65.4%     +60.6       -3.5 (ideal)   0
 cts        47891    2846    7280      66.8%     +55.2       +9.3           0
 grt        48858    3809    7375      67.4%     +57.0       +3.8           0
 route      50030    4981    7439      67.7%     +36.7      +12.0           0
 final (flow report): worst slack +36.48, clk_core period_min 677.5 ps

::

 CTS-0901  Latency 239.8 - 254.7 ps, skew 14.9 ps, largest slew at a register 42.2 ps
 GRT       Total 1648392 / 379649 / 23.03%, overflow 0 / 0 / 0
 DRT       54, 10, 1, 0 violations over the first four passes; 0 after the
           post-route repair (RCX-0911 Round 1 kept: setup 36.679, hold 12.004,
           pins at or over limits 0)
 Scan      8 chains of 1349 or 1350 flops, 2459 to 4147 um each

Estimator
---------

In r12 the estimator's stages E5 to E8 sat 12 to 16 ps above the clock after
routing, with 14 to 21 gates each. The RTL now splits them, for three more
cycles of latency::

 old stage                        new stages
 E5 partial products (6x12)       E5 products of T with three-bit digits of c,
                                  and of e with the two halves of c
                                  E6 their sums (three partial products)
 E6 term (three rows)             E7 term (unchanged)
 E7 word sum (four rows)          E8 two sums of two terms, E9 their sum
 E8 difference + byte - pair      E10 S0 accumulates, the word's byte sum
    (27 bits, first-word select)      less its pair sum is registered
                                  E11 S0 - S1 accumulates (two rows)
 E9 h0, h1                        E12 h0, h1

The lane unit test passes in Verilator (seeds 1 to 3) and the simulator
(seed 1); back-to-back samples still come 256 cycles apart. The sign-off bench
(lock, design, bench of signoff/prescreen.toml) passes 16 of 16::

  FIGURE cycles_per_block 64.00
  FIGURE verdict_latency_cycles 225          (222 before, limit 228)
  thresholds: 49 blocks, 49 verdicts checked (12 against two sets)

Cause and fix
-------------

r13, the new RTL on the r12 flow, placed at +30.0 ps, no better than r12
(+28.4). Synthesis spends all spare time on area, so the shorter stages came
out just as close to the clock (FLOW-040: met with 1 ps to spare, the latest
path now byte_sum to word_difference as a slow subtract). The worst placed
paths were u_exchange.look_bit (+30.0) and the E7 term (+35.6).

r14 gave synthesis a late derate of 10%, 5% over that of layout, to hold the
margin in the netlist. It placed at +21.1 ps: the worst paths moved to the E3
leading-one select (11 gates of OA331 and AO332) and the presence lookup,
which the estimate had built to the clock. The derate was dropped.

r15 keeps the margin in the layout's repairs instead. r10 to r12 lost 16 to
21 ps from placement to routing, and 30 ps must be left after routing, so setup
repair after detailed placement aims at 50 ps (place_repair.tcl), as does
the repair after the tree and after global routing (SETUP_SLACK_MARGIN = 50,
post_cts.tcl passes it on). The post-route repair on extracted wires aims at
35 ps (tools/post_route.tcl). Placed +60.6, routed +36.7. The new registers
add 1.8 points of utilization at placement (r13 against r12), and the margins
cost little (67.7% after routing against 65.8% for r12).

::

               placed   cts     grt     route   hold (route, fast)
 r12           +28.4    +5.4    +10.0   +12.1   +12.3
 r15           +60.6    +55.2   +57.0   +36.7   +12.0

Worst paths (r15)
-----------------

Placed (slack under 65 ps, all in the estimator but one)::

 end register                                        start register                       slack  gates  logic ps
 u_pair_term.product_high (E6)                       u_pair_term.digit_product[2]         60.6    20    513
 u_pair_term.high_sum (E1)                           g_pair_bank[6].u_pipe.est_word       61.7    16    490
 u_pair_term.product_low (E6)                        u_pair_term.digit_product[0]         61.7    19    522
 u_estimator.pair_part[0] (E8)                       u_pair_term.term                     61.7    15    493
 u_pair_term.digit_top (E5)                          u_pair_term.table_e4                 62.4    15    493
 u_estimator.word_difference (E10)                   u_estimator.byte_sum                 62.9    16    506
 g_presence_bank[5].u_bank.repeat_hit                u_exchange.look_bit                  63.3    12    404

Routed and extracted: one port path, then register paths from 63 ps on.

::

 u_classifier.cfg_h0_bypass_q[0]                     cfg_h0_bypass[0]                     36.7     -      -
 u_buffer.in_data                                    smp_data                             63.2     -      -
 u_estimator.g_counter[1].u_pair_term.product_high   ...u_pair_term.digit_product[2]      63.4    20    511
 u_estimator.g_counter[2].u_byte_term.exp_low (E5)   ...u_byte_term.exponent_e4           63.6    10    462
 g_pair_bank[5].u_pipe.fwd1_plus                     g_pair_bank[5].u_pipe.s3_take_far    64.2    12    428

The port path runs 150 um from the pin to the classifier's threshold flop,
and hold repair made its port buffer an HB1xp67 (slew 150 ps at the flop,
setup 53 ps)::

     1   12.7   59.4   21.8  705.1 ^ cfg_h0_bypass[0] (in)
     1    6.4  149.7  111.8  816.8 ^ input21/Y (HB1xp67_ASAP7_75t_R)
               149.9    3.5  820.4 ^ u_classifier.cfg_h0_bypass_q[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)

Late kit update (r15)
---------------------

Timed with eco/kit_update.tcl's derived views (capacitance +12% on M1 to M7)::

              current kit   derived kit
 placed r15     +60.6          +51.2
 routed r15     +36.7          +21.6

Under the derived views the register paths lose about 3 ps (worst +59.9 on
g_pair_bank[5].u_pipe.fwd1_plus); the port path above loses 15 ps and decides
the figure. No banned cell is used.

Views for the top
-----------------

make lane-views writes build/lane/lane.lef (write_abstract_lef, from the
slow session), lane_slow.lib, lane_typical.lib and lane_fast.lib (one session
each, write_timing_model on the extracted 6_final.odb with propagated clocks),
and lane.gds, a copy of the final GDS. The constraints are constraints/lane.sdc
without the set_driving_cell line (build/lane/lane_views.sdc), in the flow's
mode, so that scan_en, test_mode and the chains keep their arcs. The
clock-to-output of res_valid reads 338 ps slow, 240 ps typical and 185 ps
fast. The pins match the abstract that stood in for it under
build/prescreen_flow/views_lane/.

Without the driving cell, the view sessions read +63.4 ps setup at the slow
corner and -1.5 ps hold at the fast one. The hold figure is an input port
taken with an ideal edge; sign-off times the lane with the driver (+12.1 ps).

Sign-off (r15)
--------------

signoff run signoff/lane.toml -j 8 on the r15 layout passed 21 checks
(placement, grid, macros, structure, equiv, rtl, crossings, electrical,
parasitics, corners, slack, clocks, sdc, constrained, exceptions, routing,
drc, lvs, size, design, lock)::

  figures: synth_cells=39873 die_area_um2=17151 core_area_um2=17064 cell_area_um2=7304.8
           wire_length_um=2.1766e+05 period_ns=0.714 setup_slack_ns=0.036108
           hold_slack_ns=0.012062 timed_endpoints=47950

::

  setup SS +36.1 ps, hold FF +12.1 ps; clock skew 18.7 ps, port skew 9.4 ps,
  clock slew 30.3 ps.

bench, coverage, mutants, gatesim, power and ir could not build the bench::

  error run: the bench does not build: %Error-MODMISSING: rtl/sample_ram.sv:11:3:
  Cannot find file containing module: 'fakeram7_64x256'

The lane is tested inside the whole top, and signoff/lane.toml named only the
register files as macros. With the top's two memories added (models only),
these six checks pass in a partial run (build/lanefix/signoff_bench)::

  figures: bench_cycles_per_block=64 bench_verdict_latency_cycles=225 power_mw=170.93
           ir_drop_pct=0.85 (limit 1.0) lines 100% branches 100% mutants 86.7%

record failed because runs/signoff.csv had no row for lane. A whole run with
--record on the same layout and the corrected configuration
(build/signoff/lane, kept in runs/signoff/lane.txt) ends SIGNOFF PASS: 27
passed, not applicable frozen, antenna, rebuilt, levels, goals, faults,
record.

What failed or went unchecked (r15)
-----------------------------------

* Under the derived kit the routed lane keeps +21.6 ps, set by the one port
  path above; register paths keep about +60 ps.
* The drc deck ran on 38 of 187 windows (seed 1 only).
* Mutant 29 survives: digit_top[3] of u_pair_term in counter 2 stuck at 0.
  It only shows for a pair bin at counter position 2 with a count of 513 to
  1,023, which no bench test makes.
* The synthesis estimate still builds every stage to the clock, so the 50 ps
  comes from the layout's repairs. A netlist change that lengthens a path
  beyond what repair can mend will show at placement first.
