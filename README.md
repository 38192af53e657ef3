# Dumbleyung-CPS compressibility pre-screener

The pre-screener sits in the compression path of an all-flash array
controller. It takes every 4 KB block from a 512-bit AXI4-Stream, samples a
quarter of it, and returns a 28-bit verdict (bypass, fast LZ or strong LZ,
with order-0 and order-1 entropy) before the compressor pool commits the
block. It is built in ASAP7 at 1.4 GHz as one top level, `prescreen`, and one
hardened `lane` placed four times, with 69 SRAM macros in all.

![The routed top after the kit update's ECO: lanes 0 to 2 beside the sampler strip, lane 3 under the notch (M3 to M7 shown)](doc/images/prescreen.png)

The picture is the ECO'd top of the release run, drawn by `make pictures`
(scripts/picture.py).

## Status: release 1.0

This is release 1.0. Its figures come from `make -j2 signoff
SIGNOFF_FLAGS=--release` in a clean clone, which rebuilt every layout from
the RTL, ran the ECO and signed off all four configurations with the release
bars at commit `a4f1bac`, and whose own checks were made again at commit
`44d4525` after a fix (record: runs/release-1.0.rst, report excerpts in
runs/signoff/). Later commits change the documents, the ECO report script
and two make rules, listed in the record.

* **lane**: SIGNOFF PASS; **prescreen**: SIGNOFF PASS (frozen layouts, kit
  as it stood before the update).
* **lane_eco**: SIGNOFF PASS; **prescreen_eco**: SIGNOFF PASS (after the late
  kit update's ECO, against the same limits and a frozen table).
* The own checks (`make checks` on the frozen pair, `make checks-eco` on the
  ECO'd pair), the replacement table check and the seeded ECO test pass, and
  `make handoff` and `make handoff-test` pass in the same clone.
* One item stands in signoff/pending: the router's 60 DRC markers between the
  verdict pins and the notch, a fault of the router (sign-off's routing and
  drc checks pass).

Sign-off is the installed `signoff` command, and only SIGNOFF PASS counts.

| target | limit | lane | top |
|---|---|---|---|
| core clock at the slow corner (0.63 V, 100 C) | 1.4 GHz, 21 ps setup and 8 ps hold uncertainty | setup +36.1 ps, hold +12.1 ps (fast corner); after the ECO +21.4 ps, +12.2 ps | setup +53.6 ps, hold +17.3 ps; after the ECO +32.9 ps, +17.8 ps |
| fabric clock | 800 MHz, 38 ps setup uncertainty | | met (slack check passed) |
| scan shift, both clocks | 100 MHz | setup +3.75 ns | setup +6.55 ns |
| throughput at full intake rate | 64.0 cycles per block | 64.00 (bench through the top) | 64.00 (testbench workload run) |
| verdict latency after the last beat | 228 cycles (1,024/W + 100) | | 225 |
| static drop per rail | 1.0% lane, 2.0% top (3% in all) | 0.85% | 1.29% |
| SLVT share of cells | 32% per level | 0.0% | 7.7% |
| lane utilization at RTL freeze | 62% | 62.0% at the floorplan | |
| outline at RTL freeze (die area) | lane 17,160 um2, top 186,250 um2 | 17,151 um2 (160.0 x 107.2 um, ports west) | 186,245 um2 (L in 482.5 x 386 um, notch 193 x 173.7 um) |
| channels between lanes | 12 um at most | | 11.99 um |
| signal layers | lane M1-M6, top M1-M7, M8-M9 power | M2-M6 | M2-M7 |
| setup reserve before the kit update | 30 ps at the slow corner | +36.1 ps | +53.6 ps |
| clock skew at port registers, clock slew | sign-off limits (35.7 ps, 60 ps) | 6.8 ps, 30.3 ps | 25.7 ps, 26.5 ps |
| router and deck DRC | none | 0 and 0 | 60 router markers at the notch (listed) and 0 |
| banned cells after the ECO, instances swapped | none | 0, 0 swapped | 0 (0 with the lanes' netlist in place), 70 SLVT scan flops swapped to LVT |
| function | bench, coverage, mutants | mutants 30 of 30, control 18 of 20 | lines and branches 100%, mutants 29 of 30, control 18 of 20 |
| macros | 69 | 16 a lane | 5 memories and the 4 lanes |

Slacks are sign-off's, with extracted wires, 5% OCV and the clock
uncertainty, before the kit update on the frozen layouts and after it on the
ECO'd ones. Paths into the memories rest on their typical-only views and are
estimates.

## Closed and open

Closed:

* Specification, interface note, integration and verification notes, and the
  design review with its findings after first sign-off (doc/).
* RTL of both levels, frozen at commit `0f7412c`, and a testbench of twelve
  runs written from the specification.
* Both frozen levels and both ECO'd levels: SIGNOFF PASS under `--release`
  in one `make signoff` run of a clean clone (runs/release-1.0.rst).
* The top's wells item: both levels now place one tap master,
  TAPCELL_ASAP7_75t_R, and sign-off's own wells item passes.
* The late kit update: built by script from the installed kit
  (eco/kit_update.tcl), a generated replacement table for all 162 banned
  masters (eco/banned_cells.csv), and an ECO that swapped the top's 70 SLVT
  scan flops and changed nothing in the lane (eco/README.rst).
* Hand-off views and their checks (`make handoff`), with stand-alone SDC
  written by the timer.
* The landing checks (`make ci`): 13 passed, 0 failed, 1 listed (the router
  markers) in clean clones of commits `710bea6` and `49441c7`, in 25 to 26
  minutes.
* Cell counts as measured: the lane places 45,426 logic cells and the hierarchy 208,507
  (239,050 with taps), against a planned 285,000 instances. W = 8 is the top
  of its range, and the design is neither padded nor cut. The specification gives
  the counts per level (Levels and floorplan, Size).

Open:

* The router reports 60 DRC markers on the top between the 30 verdict pins
  on the notch's inner edges and the notch, which it takes as an
  obstruction. Sign-off's routing and drc checks pass. Listed in
  signoff/pending as a fault of the router.
* Lane control mutants 108 and 110 and three top mutants survive; each has
  its reason in doc/verification.rst, and those reasons rest on simulation
  monitors, not proofs.
* The ECO's split path has run only on seeded copies, and nine SLVT
  multi-bit flops that need a two-row site cannot be seeded (eco/README.rst).
* Flat timing across the hierarchy meets hold at the fast corner by only
  5.9 ps after the ECO (7.0 ps before) on the intake inputs, where the top's
  own sign-off reads 17.8 ps.
* The specification's cycle-budget table sums to 222 cycles for lane 0,
  while the testbench measures 225; both are under 228.

## Building and testing

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), the ORFS flow with OpenROAD, KLayout, Verilator, and the
team's synthesis, layout, simulation and equivalence tools, listed with their
versions and steps in tools/README.rst.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with coverage and mutants at both levels, both levels through detailed routing, the router's DRC count, the early and layout sign-off groups, the floorplan checks and the equivalence proofs |
| `make lane-final`, `make prescreen-final` | one level from RTL to GDS into build/ |
| `make -j2 signoff` | every level to GDS, the ECO, the whole sign-off of every configuration (one at a time; `SIGNOFF_FLAGS=--release` for the release bars), the own checks on both pairs, the replacement table check and the seeded ECO test |
| `make checks`, `make checks-eco` | the own checks on the frozen and the ECO'd pair: floorplan and scan structure, scan shift, SLVT share, banned cells, flat timing, equivalence, and the four-state reset check |
| `make kit-update`, `make lane-eco`, `make prescreen-eco` | the late kit update's views and its ECO at each level |
| `make eco-test`, `make eco-table-check` | the ECO on copies seeded with banned masters, and the replacement table against the kit |
| `make handoff`, `make handoff-test` | the hand-off views after the ECO into build/handoff/ with their checks, and each check seen to fail on a bad input |
| `make lane-unit` | the lane's unit test on three seeds |

## Repository

| folder | contents |
|---|---|
| rtl/, sim/ | RTL, one module per file, and the memory models |
| model/, tb/, tests/ | reference model, testbench, unit and four-state tests, generators of bad inputs |
| constraints/ | SDC of both levels and both modes |
| flow/ | floorplan, grid, placement, scan, clock tree and routing settings and hooks |
| tools/ | everything that names the team's tools |
| eco/ | the late kit update, its replacement table and its ECO |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | own checks, hand-off, the landing script and the picture script |
| doc/ | specification, interface, integration, verification and review notes |
| runs/ | run table, run records and sign-off excerpts |
