# Dumbleyung-CPS compressibility pre-screener

The pre-screener sits in the compression path of an all-flash array
controller. It takes every 4 KB block from a 512-bit AXI4-Stream, samples a
quarter of it, and returns a 28-bit verdict (bypass, fast LZ or strong LZ,
with order-0 and order-1 entropy) before the compressor pool commits the
block. It is built in ASAP7 as one top level, `prescreen`, and one hardened
`lane` placed four times, with 69 SRAM macros in all, in two grades from one
RTL: release 1.0 at 1.4 GHz, and release 1.1, a 1.5 GHz grade on the kit as
its late update left it, in the same outlines and with the same pins.

![The 1.5 GHz grade's routed top: lanes 0 to 2 beside the sampler strip, lane 3 under the notch, the memories and pin groups, and the top's own signal wiring on M2 to M7 (supply grid not drawn)](doc/images/prescreen_1500.png)

The pictures are drawn by `make pictures` and `make pictures-1500`
(scripts/picture.py) from the release runs' layouts: doc/images/prescreen.png
and lane.png show release 1.0 after the kit update's ECO, prescreen_1500.png
and lane_1500.png the grade.

## Status: release 1.1

This is release 1.1. Its figures come from `make -j2 signoff
SIGNOFF_FLAGS=--release` in a clean clone of commit `ab70804`, with build/
linked to an empty folder, which rebuilt every layout of both grades from the
RTL, ran release 1.0's ECO and signed off all six configurations with the
release bars (record: runs/release-1.1.rst, report excerpts in
runs/signoff/).

* **lane_1500**: SIGNOFF PASS; **prescreen_1500**: SIGNOFF PASS. The
  1.5 GHz grade, at 0.666 ns on the updated kit, with spare cells.
* **lane**, **prescreen**, **lane_eco**, **prescreen_eco**: SIGNOFF PASS.
  Release 1.0 at 1.4 GHz, before and after the kit update's ECO, rebuilt
  from the same files with release 1.0's figures to the tenth of a
  picosecond.
* The own checks on all three pairs (`make checks`, which takes the grade's
  pair too, and `make checks-eco`), the replacement table check and the
  seeded ECO test pass in the same run.
* `make handoff` builds and checks both grades' views in the same clone.
* Two items stand in signoff/pending, both the router's 60 DRC markers
  between the verdict pins and the notch, one for each grade's top (a fault
  of the router; sign-off's routing and drc checks pass).

Sign-off is the installed `signoff` command, and only SIGNOFF PASS counts.

| target | limit | lane 1.0 | top 1.0 | lane_1500 | prescreen_1500 |
|---|---|---|---|---|---|
| core clock at the slow corner (0.63 V, 100 C), 21 ps setup and 8 ps hold uncertainty | 1.4 GHz (1.0), 1.5 GHz (grade) | setup +36.1 ps, hold +12.1 ps (fast corner); after the ECO +21.4 ps, +12.2 ps | setup +53.6 ps, hold +17.3 ps; after the ECO +32.9 ps, +17.8 ps | setup +31.2 ps, hold +12.7 ps | setup +29.6 ps, hold +17.3 ps |
| fabric clock | 800 MHz, 38 ps setup uncertainty | | met | | met |
| scan shift, both clocks | 100 MHz | setup +3.75 ns | setup +6.55 ns | setup +3.76 ns | setup +6.55 ns |
| throughput at full intake rate | 64.0 cycles per block | 64.00 | 64.00 | 64.00 | 64.00 |
| verdict latency after the last beat | 228 cycles (1,024/W + 100) | | 225 (223 on lanes 0 to 2) | | 225 (223 on lanes 0 to 2) |
| port budgets | intake, verdict, AHB-Lite | | 321, 250, 688 ps | | 300, 233, 688 ps |
| static drop per rail | 1.0% lane, 2.0% top | 0.85% | 1.29% | 0.91% | 1.38% |
| SLVT share of cells | 32% per level | 0.0% | 7.7% | 7.1% | 9.1% |
| outline (die area) | lane 17,160 um2, top 186,250 um2 | 17,151 um2 (160.0 x 107.2 um, ports west) | 186,245 um2 (L in 482.5 x 386 um, notch 193 x 173.7 um) | the same, same pins | the same, same pins and lane places |
| channels between lanes | 12 um at most | | 11.99 um | | 11.99 um |
| signal layers | lane M1-M6, top M1-M7, M8-M9 power | M2-M6 | M2-M7 | M2-M6 | M2-M7 |
| router and deck DRC | none | 0 and 0 | 60 router markers at the notch (listed) and 0 | 0 and 0 | 60 router markers at the notch (listed) and 0 |
| banned cells in the final netlists | none | 0 after the ECO | 0 after the ECO (70 SLVT scan flops swapped to LVT) | 0 | 0 |
| spare cells | about 1% of each level's cells | none | none | 450 in 5 groups | 300 in 10 groups |
| flat timing of the hierarchy | met | | setup +32.9 ps, hold +12.2 ps after the ECO | | setup +17.6 ps, hold +12.7 ps |
| function | bench, coverage, mutants | mutants 30 of 30, control 18 of 20 | lines and branches 100%, mutants 29 of 30, control 18 of 20 | as 1.0 (same RTL) | as 1.0 (same RTL) |

Slacks are sign-off's, with extracted wires, 5% OCV and the clock
uncertainty. Release 1.0's come from its frozen and ECO'd layouts, the
grade's from its own layouts extracted with the kit update's rules. Paths
into the memories rest on their typical-only views and are estimates. Flat
timing is the project's own check (runs/flat-timing.rst).

## Closed and open

Closed:

* Specification, interface note, integration and verification notes, and the
  design review with its findings after first sign-off (doc/).
* RTL of both levels, frozen at commit `0f7412c` and shared by both grades,
  and the testbench as released (tb/prescreen_tb.sv).
* Release 1.0: both frozen levels and both ECO'd levels, SIGNOFF PASS under
  `--release`, again in release 1.1's run.
* Release 1.1, the 1.5 GHz grade: both levels SIGNOFF PASS under
  `--release` at 0.666 ns on the updated kit, with release 1.0's outlines,
  pins, lane places and macros, no xp33 cell and no SLVT flop, latch or
  clock gate, and no ECO. The RTL needed no change (runs/lane-1500.rst,
  runs/prescreen-1500.rst).
* Spare cells in the grade: 450 in each lane and 300 in the top, inputs
  tied, off the scan chains, listed with their places in the integration
  notes and checked against the layouts by `make handoff`.
* Flat timing of both grades' hierarchies, one corner a session, with the
  port constraints as the top with the lanes' views resolves them. The thin
  hold on the intake inputs (+5.9 ps) came from the lanes' registers moving
  the mean clock arrival that the port budgets count from; the lanes' views
  read hold within 2 ps of the netlist on the tightest lane pins
  (runs/flat-timing.rst).
* Surviving mutants: lane control mutant 110 caught by a new lane unit
  case, and 108, 16 and 101 proved unobservable by bounded equivalence
  proofs, each seen to fail on a bad input (`make lane-unit-mutants`,
  `make proofs`, both in `make ci`).
* The specification's cycle budget matches the RTL: 223 cycles on lanes 0 to
  2 and 225 on lane 3, as a probe bench in `make ci` measures.
* Hand-off views of both grades and their checks (`make handoff`), with
  stand-alone SDC written by the timer.
* Readable pictures of both grades' layouts (`make pictures`,
  `make pictures-1500`).
* The landing checks (`make ci`): 19 passed, 0 failed, 2 listed (the
  router markers of both tops) in a clean clone of commit `443945c` with an
  empty HOME, in 28 minutes, with the grade's flows, the mutant copy and the
  proofs beside release 1.0's steps (35 minutes in series on `1af24c7`).
* Cell counts as measured for release 1.0: the lane places 45,426 logic
  cells and the hierarchy 208,507 (239,050 with taps), against a planned
  285,000 instances (specification, Levels and floorplan, Size).

Open:

* The router reports 60 DRC markers on each grade's top between the 30
  verdict pins on the notch's inner edges and the notch, which it takes as
  an obstruction. Tried again in this release on both tops with the same
  result. Sign-off's routing and drc checks pass. Listed in signoff/pending
  as a fault of the router.
* The grade's top leaves 3 global-route edges over the router's derated
  capacity at sample buffer 1's pins, each with free tracks, and detailed
  routing has no marker there (runs/prescreen-1500.rst).
* Top control mutant 104 (the credit test of u_feed0) survives: no port
  stimulus is known that shows it, and its bounded proof must reach about
  460 cycles but reached 212 in its time limit (tests/proofs/README.rst).
  Lane mutant 110 is now caught by the lane's unit test, and 108, 16 and 101
  are proved unobservable at the specification's reset lengths and clocks;
  sign-off's mutant counts are as before (doc/verification.rst).
* The ECO's split path has run only on seeded copies, and nine SLVT
  multi-bit flops that need a two-row site cannot be seeded (eco/README.rst).
* No metal-only change has been made on the spare cells yet.

## Building and testing

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), the ORFS flow with OpenROAD, KLayout, Verilator,
SymbiYosys with Yosys, and the team's synthesis, layout, simulation and
equivalence tools, listed with their versions and steps in tools/README.rst.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with coverage and mutants at both levels, the cycle-budget probe, the mutant cases and proofs, both levels of both grades through detailed routing, the router's DRC count, the early and layout sign-off groups, the floorplan checks and the equivalence proofs of release 1.0 |
| `make lane-final`, `make prescreen-final` | one level of release 1.0 from RTL to GDS into build/ |
| `make lane_1500-final lane_1500-views`, `make prescreen_1500-final` | one level of the 1.5 GHz grade from RTL to GDS |
| `make -j2 signoff` | every level of both grades to GDS, the ECO, the whole sign-off of all six configurations (one at a time; `SIGNOFF_FLAGS=--release` for the release bars), the own checks on the three pairs, the replacement table check and the seeded ECO test |
| `make checks`, `make checks-eco`, `make checks-1500` | the own checks: floorplan and scan structure, scan shift, SLVT share, banned cells, flat timing, equivalence, and the four-state reset check; `checks` takes the frozen pair and the grade's pair |
| `make kit-update`, `make lane-eco`, `make prescreen-eco` | the late kit update's views and its ECO at each level of release 1.0 |
| `make eco-test`, `make eco-table-check` | the ECO on copies seeded with banned masters, and the replacement table against the kit |
| `make handoff`, `make handoff-test` | the hand-off views of release 1.0 after the ECO (build/handoff/) and of the grade (build/handoff_1500/) with their checks, and each check seen to fail on a bad input |
| `make spares-lists` | the grade's spare cell lists for the integration notes, from its final layouts |
| `make lane-unit`, `make lane-unit-mutants`, `make proofs` | the lane's unit test on three seeds, the same on a copy with mutant 110, and the bounded equivalence proofs |
| `make budget-probe` | the cycle budget of one block a lane, against the specification |
| `make pictures`, `make pictures-1500` | the README's pictures |

## Repository

| folder | contents |
|---|---|
| rtl/, sim/ | RTL, one module per file, and the memory models |
| model/, tb/, tests/ | reference model, testbench, unit, four-state and probe benches, bounded equivalence proofs, generators of bad inputs |
| constraints/ | SDC of both levels, both modes and both grades |
| flow/ | floorplan, grid, placement, scan, spare cells, clock tree and routing settings and hooks of each level |
| tools/ | everything that names the team's tools |
| eco/ | the late kit update, its replacement table and its ECO |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | own checks, hand-off, the landing script and the picture script |
| doc/ | specification, interface, integration, verification and review notes |
| runs/ | run table, run records and sign-off excerpts |
