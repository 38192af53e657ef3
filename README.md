# Dumbleyung-CPS compressibility pre-screener

The pre-screener sits in the compression path of an all-flash array
controller. It takes every 4 KB block from a 512-bit AXI4-Stream, samples a
quarter of it, and returns a 28-bit verdict (bypass, fast LZ or strong LZ,
with order-0 and order-1 entropy) before the compressor pool commits the
block. It is built in ASAP7 as one L-shaped top level, `prescreen`, and one
hardened `lane` placed four times, with 69 SRAM macros in all, at 1.4 GHz.
The chip places it beside the compressor dispatcher, which sits in the
notch. Release 1.0 after the late kit update's ECO is the design that the
hand-off is for. Later releases add a 1.5 GHz grade, its revision 2 and a
W = 4 derivative (doc/releases.rst).

![Release 1.0's top after the kit update's ECO: lanes 0 to 2 beside the sampler strip, lane 3 under the notch, the intake on the west edge and the verdict pins on the notch's south edge](doc/images/prescreen_small.png)

## Targets and results

Release 1.0 after the kit update's ECO, from release 1.3's run of commit
`424947f` (runs/release-1.3.rst), unless named.
Slacks are sign-off's, with extracted wires, 5% OCV and the clock
uncertainty. Paths into the memories rest on their typical-only views and
are estimates.

| target | specification | lane | top |
|---|---|---|---|
| core clock, 21 ps setup and 8 ps hold uncertainty | 1.4 GHz at SS, 0.63 V, 100 C | setup +21.4 ps (SS), hold +12.2 ps (FF) | setup +32.9 ps, hold +17.8 ps |
| fabric clock, 38 ps setup uncertainty | 800 MHz, asynchronous | | met, within the top's slack |
| scan shift, scan_en timed to every SE pin | 100 MHz | setup +2.46 ns (SE pins), hold +12.2 ps | setup +3.46 ns (a lane's scan_en), hold +17.8 ps |
| port budgets | intake 321 ps, verdict 250 ps, AHB-Lite 688 ps | | met at both corners |
| throughput at full intake rate | 64 cycles per block | 64.00 | 64.00 |
| verdict latency after the last beat | 228 cycles | | 225 (223 on lanes 0 to 2) |
| outline (die area limit) | lane 17,160 um2, 1:1.5, ports on a short edge; top 186,250 um2, L at 1.25:1, notch 40% x 45% | 17,151 um2, 160.0 x 107.2 um, ports west | 186,245 um2, L in 482.5 x 386 um, notch 193 x 173.7 um |
| utilization | lanes 62% at RTL freeze | 62% at freeze, 67.7% placed | |
| channels between lanes | 12 um at most | | 11.99 um |
| signal layers | lane M1-M6, top M1-M7, M8-M9 power | M2-M6 | M2-M7 |
| SLVT share of cells | 32% per level | 0.0% | 7.5% |
| static drop per rail | 3% (lane 1.0%, top 2.0%) | 0.85% | 1.29% |
| banned cells after the kit update | none | 0 | 0 |
| ECO: instances swapped | | 0 | 70 SLVT scan flops to LVT, in place |
| ECO: setup WNS / TNS at SS, before and after | met | +36.1 / 0 to +21.4 / 0 ps | +53.6 / 0 to +32.9 / 0 ps |
| ECO: hold WNS at FF, before and after | met | +12.1 to +12.2 ps | +17.3 to +17.8 ps |
| DRC, router and deck | none | 0 and 0 | 60 router markers at the notch (listed) and 0 |
| flat timing of the hierarchy | met | | setup +32.9 ps, hold +12.2 ps |
| function | bench, coverage, mutants | mutants 30 of 30 | lines and branches 100%, mutants 29 of 30 |

Notes on the table:

- Before the ECO is the frozen layout extracted with the kit's own rules,
  after is the ECO's layout with the kit update's rules. TNS is 0 wherever
  every endpoint is met.
- Sign-off's DRC deck checks a sample of windows of 10 um: 38 of the lane's
  187 and 383 of the top's 1,911. Further draws on the top are listed in
  runs/release-1.3.1.rst. The router's 60 markers lie between the verdict
  pins and the notch, which the router takes as an obstruction.
- The hand-off's own views read the top at +20.4 ps of setup where sign-off
  reads +32.9 ps. The difference is the extraction alone: the same timing
  session reads +32.9 ps on sign-off's parasitics (doc/integration.rst,
  Hand-off views). The delivered SPEF is the more pessimistic.
- The shift row is from the project's own timing sessions of the same
  layouts with scan_en timed (runs/release-1.3.1.rst), and the SLVT share
  from the own checks of release 1.3's run.

## Releases

| release | what it is | configurations | verdict | record |
|---|---|---|---|---|
| 1.0 | W = 8 at 1.4 GHz, and its ECO for the late kit update | lane, prescreen, lane_eco, prescreen_eco | SIGNOFF PASS | runs/release-1.0.rst |
| 1.1 | 1.5 GHz grade, same outlines and pins, spare cells | lane_1500, prescreen_1500 | SIGNOFF PASS | runs/release-1.1.rst |
| 1.2 | revision 2 of the grade: new class rule by metal-only change | lane_1500_rev2, prescreen_1500_rev2 | SIGNOFF PASS | runs/release-1.2.rst |
| 1.3 | W = 4 derivative at 1.4 GHz in its own outline | lane_w4, prescreen_w4 | SIGNOFF PASS | runs/release-1.3.rst |
| 1.3.1 | chip hand-off: the top's abstract and Liberty, the pin contract, scan_en timed in shift mode | all ten | lanes SIGNOFF PASS, tops to be run again | runs/release-1.3.1.rst |

## Status: release 1.3.1 not yet signed off

The figures above come from release 1.3's run of commit `424947f` and from
the development build of the same layouts. Release 1.3.1's changes are in
from commit `a92f1c3`: the top's views and the pin contract in every
hand-off (`make handoff` passed on the development build), scan_en timed in
shift mode, and the resets' shift-mode crossing listed for the tops. Its
release run from a clean clone of `f208c63` signed off the five lanes and
stopped at the first top, whose crossings check found that crossing
unlisted (runs/release-1.3.1.rst). The crossings check now passes on every
top of the development build, and the release run is to be repeated.

## Closed and open

Closed:

- Release 1.3.1's design work, shown on the development build: the top's
  abstract with the notch free and its Liberty views at three corners in
  every hand-off, read back against the layout and the top's own timing; the pin contract in doc/pins/, held against every
  delivered LEF and DEF; scan_en timed in shift mode at every level; each
  new check seen to fail on a spoilt copy (doc/integration.rst, Hand-off
  views and Pin tables).
- Releases 1.0 to 1.3, each SIGNOFF PASS under `--release` in release
  1.3's run (doc/releases.rst).
- The design review's findings, H1 to H6 among them, each with what covers
  it (doc/design_review.rst).

Open:

- Release 1.3.1's release run, to be repeated from a clean clone of
  `a92f1c3` or later.
- The landing checks (`make ci`) on release 1.3.1's commit `f208c63` ran
  beside its release run and gave 52 passed, 1 failed, 4 listed in 55
  minutes: the thresh_acked proof of proofs-w4 ran out of its time-out under
  the load. They passed on release 1.3 (53 passed in 33 minutes,
  runs/release-1.3.rst), and have not yet run on a quiet machine for 1.3.1
  (runs/release-1.3.1.rst).

- The router reports 60 DRC markers on every top, between the verdict pins
  and the notch (tool rows in signoff/pending). Sign-off's routing and drc
  checks pass, on a sample of windows.
- The top's Liberty reads the scan and verdict outputs up to 28 ps
  optimistic against the layout at the slow corner; the read-back allows
  30 ps, and the cause is not traced (doc/integration.rst).
- Every pin order but the verdict's was chosen by the pin placer; the pin
  tables fix it as the contract (doc/integration.rst, Pin tables).
- The derivative's lane keeps +10.9 ps of hold at the fast corner, and its
  top 7 global-route edges over capacity at sample buffer 1, which
  detailed routing clears.
- Behind a short block that arrives slowly, the next blocks on that lane
  take up to 277 cycles to their verdict; no bench checks latency with
  contention.
- The ECO's split path has run only on seeded copies (eco/README.rst), and
  the locked testbench keeps top mutant 104 in release 1.0's and 1.1's
  counts.
- `make handoff` calls the stock flow's finish step, which merges the top's
  GDS again on every call, so the ECO of release 1.0's top runs again after
  sign-off; its inputs are unchanged, but the hand-off is not read from the
  signed-off files themselves.

## Commands

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS counts), the ORFS flow with OpenROAD, KLayout,
Verilator, SymbiYosys with Yosys, and the team's synthesis, layout,
simulation and equivalence tools. tools/README.rst names them with their
versions and the step each runs.

| command | what it does |
|---|---|
| `make ci` | the landing checks: benches, mutants, probes, proofs, every level through routing, early and layout sign-off groups, floorplan checks, the derivative's hand-off |
| `make -j2 signoff SIGNOFF_FLAGS=--release` | every level to GDS, the ECO, revision 2's change, and the whole sign-off of all ten configurations with the own checks |
| `make -j4 handoff handoff-test` | the four hand-offs' views with their checks, and each check on a bad input |
| `make lane-final`, `make prescreen-final` | one level of release 1.0 from RTL to GDS |
| `make checks`, `make checks-eco` | the own checks: scan, SLVT share, banned cells, flat timing, equivalence, four-state reset |

doc/commands.rst lists every command and the repository's folders.
