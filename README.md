# Dumbleyung-CPS compressibility pre-screener

The pre-screener sits in the compression path of an all-flash array
controller. It takes every 4 KB block from a 512-bit AXI4-Stream, samples a
quarter of it, and returns a 28-bit verdict (bypass, fast LZ or strong LZ,
with order-0 and order-1 entropy) before the compressor pool commits the
block. It is built in ASAP7 at 1.4 GHz as one top level, `prescreen`, and one
hardened `lane` placed four times, with 69 SRAM macros in all.

![The routed top: lanes 0 to 2 beside the sampler strip, lane 3 under the notch (M3 to M7 shown)](doc/images/prescreen.png)

The picture is the routed top of the sign-off run in runs/signoff/prescreen.txt,
drawn by scripts/picture.py.

## Status

The design is **not signed off**. Sign-off is the installed `signoff`
command, and only SIGNOFF PASS counts.

* The lane gives **SIGNOFF PASS** before the kit update (runs/signoff/lane.txt,
  layouts built from the files of commit `1fd19bb`).
* The top gives SIGNOFF FAIL with 28 checks passed and one item failed: the
  wells item of lvs, which cannot see the lanes' own taps. It is listed as a
  tool fault in signoff/pending, and the project's own well check stands in
  (runs/signoff/prescreen.txt, layouts built from the files of commit `01ce931`).
* After the late kit update's ECO, the lane gives **SIGNOFF PASS**
  (runs/signoff/lane_eco.txt) and the top **SIGNOFF OPEN**, open only on the
  same wells fault (runs/signoff/prescreen_eco.txt).

| target | limit | lane | top |
|---|---|---|---|
| core clock at the slow corner (0.63 V, 100 C) | 1.4 GHz, 21 ps setup and 8 ps hold uncertainty | setup +36.1 ps, hold +12.1 ps (fast corner) | setup +42.5 ps, hold +17.4 ps |
| fabric clock | 800 MHz | | met (slack check passed) |
| scan shift, both clocks | 100 MHz | setup +3.75 ns | setup +6.54 ns |
| throughput at full intake rate | 64.0 cycles per block | | 64.00 (testbench workload run) |
| verdict latency after the last beat | 228 cycles (1,024/W + 100) | | 225 |
| static drop per rail | 1.0% lane, 2.0% top | 0.85% | 1.29% |
| SLVT share of cells | 32% per level | 0% | 6.8% |
| lane utilization at RTL freeze | 62% | 62.0% at the floorplan, 67.7% routed | |
| channels between lanes | 12 um at most | | 11.99 um |
| outline | lanes near 1:1.5 with ports on a short edge; top L at 1.25:1, notch 40% x 45% | 160.0 x 107.2 um, ports west | 482.5 x 386 um, notch 193 x 173.7 um |
| signal layers | lane M1-M6, top M1-M7, M8-M9 power | M2-M6 | M2-M7 |
| setup reserve before the kit update | 30 ps at the slow corner | +36.1 ps; +21.4 ps after the ECO | +42.5 ps; +38.5 ps after the ECO |
| clock skew and slew at registers | sign-off limits | 18.7 ps, 30.3 ps | 21.1 ps, 26.9 ps |
| router and deck violations | none | 0 and 0 | 0 and 0 |
| macros | 69 | 16 a lane | 4 buffers and the queue, with 4 lanes |

Cells: the lane synthesizes to 39,873 cells and places 45,426 (plus taps and
fill); the top synthesizes to 15,489 and places 27,975, so 174,936 cells
over both levels. The requirements' estimate of 65,000 instances a lane
came from a larger cell model; the logic needs no more.

## Closed and open

Closed:

* Specification, interface note, integration and verification notes, and the
  design review with the second reading's cases (doc/).
* RTL of both levels, frozen at commit `0f7412c`. Later RTL changes need a
  reason from a report, a review or a failing test, given in the commit.
* Testbench of twelve runs, written from the specification: lines and
  branches 100%, mutants 29 of 30, control mutants 18 of 20.
* Both levels through routing and GDS, and a whole sign-off run of each.
* The landing checks (`make ci`): 12 passed, 0 failed on commits `e363acc` and `6feee20`,
  each in a clean clone, in about 31 minutes.

Open:

* prescreen:lvs:wells, a fault of the sign-off command (signoff/pending).
  `make check-wells-prescreen` finds all 6,054 of the top's n-wells tied.
* The late kit update: neither frozen level holds a banned cell, so the ECO
  swaps nothing (0 cells added, removed, resized or moved, 0 nets rerouted);
  with the updated extraction the lane keeps +21.4 ps and the top +38.5 ps of
  setup at the slow corner, and flat timing +30.0 ps. The swap path has run
  only on seeded copies (200 banned cells a level, all cleared), and an xp33
  cell with no other allowed size would stop the round. The ECO'd pair was
  signed off from the development copies in build/eco, not from a clean
  clone.
* Hand-off views after the ECO (`make handoff`) have not been built from the
  final layouts.
* Lane mutant 29 (a digit of the pair term stuck at 0) survives at the lane
  level; it shows only for a pair-bin count of 513 or more, which no test
  makes.

## Building and testing

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), the ORFS flow with OpenROAD, KLayout, Verilator, and the
team's synthesis, layout, simulation and equivalence tools, listed with their
versions and steps in tools/README.rst.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench with coverage and mutants at both levels, both levels through detailed routing, the early and layout sign-off groups, the floorplan checks and the equivalence proofs |
| `make lane-final`, `make prescreen-final` | one level from RTL to GDS into build/ |
| `make signoff` | every level to GDS, the ECO, the whole sign-off of every configuration, and the own checks |
| `make checks` | the own checks: floorplan and scan structure, scan shift, SLVT share, banned cells, well taps, flat timing, equivalence, and the four-state reset check |
| `make lane-unit` | the lane's unit test on three seeds |
| `make kit-update`, `make lane-eco`, `make prescreen-eco` | the late kit update's views and its ECO at each level |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC after the ECO, into build/handoff/ |

## Repository

| folder | contents |
|---|---|
| rtl/, sim/ | RTL, one module per file, and the memory models |
| model/, tb/, tests/ | reference model, testbench, unit and four-state tests, generators of bad inputs |
| constraints/ | SDC of both levels and both modes |
| flow/ | floorplan, grid, placement, scan, clock tree and routing settings and hooks |
| tools/ | everything that names the team's tools |
| eco/ | the late kit update and its ECO |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | own checks, the landing script and the picture script |
| doc/ | specification, interface, integration, verification and review notes |
| runs/ | run table, run records and sign-off excerpts |
