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

Release 1.0 after the kit update's ECO, from release 1.3.2's run
(runs/release-1.3.2.rst): the lanes' sign-off at commit `9ec6429`, the
tops' at `850160d`, on layouts that the run's clone built from the RTL.
Slacks are sign-off's, with extracted wires, 5% OCV and the clock
uncertainty. Paths into the memories rest on their typical-only views and
are estimates.

| target | specification | lane | top |
|---|---|---|---|
| core clock, 21 ps setup and 8 ps hold uncertainty | 1.4 GHz at SS, 0.63 V, 100 C | setup +21.4 ps (SS), hold +12.2 ps (FF) | setup +47.1 ps, hold +17.4 ps |
| fabric clock, 38 ps setup uncertainty | 800 MHz, asynchronous | | met, within the top's slack |
| scan shift, scan_en timed to every SE pin | 100 MHz | setup +2.46 ns, hold +12.2 ps | setup +2.44 ns, hold +17.4 ps |
| port budgets | intake 321 ps, verdict 250 ps, AHB-Lite 688 ps | | met at both corners |
| throughput at full intake rate | 64 cycles per block | 64.00 | 64.00 |
| verdict latency after the last beat, gaps and slow short blocks included | 228 cycles | | 225 (223 on lanes 0 to 2) |
| outline (die area limit) | lane 17,160 um2, 1:1.5, ports on a short edge; top 186,250 um2, L at 1.25:1, notch 40% x 45% | 17,151 um2, 160.0 x 107.2 um, ports west | 186,245 um2, L in 482.5 x 386 um, notch 193 x 173.7 um |
| utilization | lanes 62% at RTL freeze | 62% at freeze, 67.7% placed | |
| channels between lanes | 12 um at most | | 11.99 um |
| signal layers | lane M1-M6, top M1-M7, M8-M9 power | M2-M6 | M2-M7 |
| SLVT share of cells | 32% per level | 0.0% | 9.4% |
| static drop per rail | 3% (lane 1.0%, top 2.0%) | 0.85% | 1.29% |
| banned cells after the kit update | none | 0 | 0 |
| ECO: instances swapped | | 0 | 32 SLVT scan flops to LVT, in place |
| ECO: setup WNS / TNS at SS, before and after | met | +36.1 / 0 to +21.4 / 0 ps | +60.3 / 0 to +47.1 / 0 ps |
| ECO: hold WNS at FF, before and after | met | +12.1 to +12.2 ps | +17.2 to +17.4 ps |
| DRC, router and deck | none | 0 and 0 | 60 router markers at the notch (listed) and 0 |
| flat timing of the hierarchy | met | | setup +47.7 ps, hold +12.2 ps |
| function | bench, coverage, mutants | mutants 30 of 30 | lines and branches 100%, mutants 29 of 30 |

- The ECO's before is the frozen layout with the kit's own extraction rules,
  after is the ECO's layout with the update's. TNS is 0 where all is met.
- Sign-off's DRC deck checks a sample of windows of 10 um: 38 of the lane's
  187, 383 of the top's 1,911.
- The hand-off's views read the top at +47.7 ps of setup where sign-off
  reads +47.1 ps, from two extractions of the same layout
  (doc/integration.rst, Hand-off views).
- The SLVT share and the flat timing are from the own checks of the same
  run.

## Releases

| release | what it is | configurations | verdict | record |
|---|---|---|---|---|
| 1.0 | W = 8 at 1.4 GHz, and its ECO for the late kit update | lane, prescreen, lane_eco, prescreen_eco | SIGNOFF PASS | runs/release-1.0.rst |
| 1.1 | 1.5 GHz grade, same outlines and pins, spare cells | lane_1500, prescreen_1500 | SIGNOFF PASS | runs/release-1.1.rst |
| 1.2 | revision 2 of the grade: new class rule by metal-only change | lane_1500_rev2, prescreen_1500_rev2 | SIGNOFF PASS | runs/release-1.2.rst |
| 1.3 | W = 4 derivative at 1.4 GHz in its own outline | lane_w4, prescreen_w4 | SIGNOFF PASS | runs/release-1.3.rst |
| 1.3.1 | chip hand-off: the top's abstract and Liberty, the pin contract, scan_en timed in shift mode | all ten | run not finished; signed off in 1.3.2 | runs/release-1.3.1.rst |
| 1.3.2 | the intake holds a block until its lane is free, at both W; every top laid out again | all ten | SIGNOFF PASS, all ten | runs/release-1.3.2.rst |

doc/releases.rst keeps each release's figures as signed off at release
1.3; runs/release-1.3.2.rst gives all ten configurations' figures now.

## Status

Release 1.3.2 is signed off. Every top was laid out again from its new
RTL, and release 1.0's ECO and revision 2's change ran again on the new
layouts; the lanes are unchanged. All ten configurations gave SIGNOFF PASS
under `--release` (runs/release-1.3.2.rst), and the own checks and `make
-j4 handoff handoff-test` passed in the same clone. The run's stages were
separate commands rather than the single `make -j2 signoff`: lanes signed
off at `9ec6429`, tops at `850160d`, hand-offs at `d940774`. The commits
since change documents only.

## Closed and open

Closed:

- The latency limit behind a slowly arriving short block, and at W = 4
  behind a pause among a block's sampled beats: the intake holds a block's
  first beat until its lane is free, and the bench's slow_start checks 68
  blocks at each W (doc/spec.rst, Intake and framing).
- Release 1.3.1's design work: the top's abstract and Liberty views in every
  hand-off, read back against the layout; the pin contract in doc/pins/,
  from which the tops now place their outer pins; scan_en timed in shift
  mode (doc/integration.rst).
- The Interface note's reset rule, crossing bounds and the outcomes it left
  open (doc/interface.rst).
- The design review's findings, H1 to H6 among them, each with what covers
  it (doc/design_review.rst).
- The landing checks (`make ci`): 51 passed, 0 failed, 6 listed in 33
  minutes on a clean clone of `6597aa0` with an empty HOME.

Open:

- The router's 60 DRC markers at the notch on every top (tool rows in
  signoff/pending); sign-off's routing and sampled drc checks pass.
- Top mutant 104 and the derivative's feed without credit are no longer
  caught by any test, since the intake's hold keeps feed 0's credit from
  binding (`make top-credit-mutant`, `make w4-credit-mutant`, listed).
- The top's Liberty reads the scan outputs up to 28 ps optimistic against
  the layout at the slow corner; the read-back allows 30 ps, and the cause
  is not traced (doc/integration.rst).
- The pin order in the tables, all but the verdict's, was first chosen by
  the pin placer (doc/integration.rst, Pin tables).
- `make handoff` calls the stock flow's finish step, which merges the top's
  GDS again, so the ECO of release 1.0's top runs again after sign-off with
  the same inputs.
- The proofs in `make ci` run out of their time-outs on a loaded machine.
- The grade's top and revision 2's close setup at +11.2 ps at SS, on the
  path from rst_core_n through its buffer tree, below the 30 ps that the
  design review asked of release 1.0 before the kit update.
- Older items: the derivative's lane hold of +10.9 ps, global-route edges
  over derated capacity on two tops, and the ECO's split path run only on
  seeded copies (runs/release-1.3.2.rst, doc/releases.rst).

## Commands

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS counts), the ORFS flow, KLayout, Verilator, SymbiYosys
and the team's own tools, which tools/README.rst names with their versions.

| command | what it does |
|---|---|
| `make ci` | the landing checks: benches, mutants, probes, proofs, every level through routing, early and layout sign-off groups, floorplan checks, the derivative's hand-off |
| `make -j2 signoff SIGNOFF_FLAGS=--release` | every level to GDS, the ECO, revision 2's change, and the whole sign-off of all ten configurations with the own checks |
| `make -j4 handoff handoff-test` | the four hand-offs' views with their checks, and each check on a bad input |
| `make checks`, `make checks-eco` | the own checks: scan, SLVT share, banned cells, flat timing, equivalence, four-state reset |

doc/commands.rst lists every command and the repository's folders.
