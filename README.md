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
| scan shift, scan_en timed to every SE pin | 100 MHz | setup +2.46 ns (SE pins), hold +12.2 ps | setup +3.46 ns (a lane's scan_en), hold +17.8 ps (sign-off, development build) |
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

- The ECO's before is the frozen layout with the kit's own extraction rules,
  after is the ECO's layout with the update's. TNS is 0 where all is met.
- Sign-off's DRC deck checks a sample of windows of 10 um: 38 of the lane's
  187, 383 of the top's 1,911 (three draws on the top in
  runs/release-1.3.1.rst).
- The hand-off's views read the top at +20.4 ps of setup where sign-off
  reads +32.9 ps. The difference is the extraction alone, and the delivered
  SPEF is the more pessimistic (doc/integration.rst, Hand-off views).
- The shift row is from our own timing sessions of the same layouts, and
  the SLVT share from release 1.3's own checks.

## Releases

| release | what it is | configurations | verdict | record |
|---|---|---|---|---|
| 1.0 | W = 8 at 1.4 GHz, and its ECO for the late kit update | lane, prescreen, lane_eco, prescreen_eco | SIGNOFF PASS | runs/release-1.0.rst |
| 1.1 | 1.5 GHz grade, same outlines and pins, spare cells | lane_1500, prescreen_1500 | SIGNOFF PASS | runs/release-1.1.rst |
| 1.2 | revision 2 of the grade: new class rule by metal-only change | lane_1500_rev2, prescreen_1500_rev2 | SIGNOFF PASS | runs/release-1.2.rst |
| 1.3 | W = 4 derivative at 1.4 GHz in its own outline | lane_w4, prescreen_w4 | SIGNOFF PASS | runs/release-1.3.rst |
| 1.3.1 | chip hand-off: the top's abstract and Liberty, the pin contract, scan_en timed in shift mode | all ten | lanes SIGNOFF PASS, tops to be run again | runs/release-1.3.1.rst |

## Status: release 1.3.1 not yet signed off

The figures above come from release 1.3's run of `424947f` and the
development build of the same layouts. This README's own commit holds
release 1.3.1's changes (from `a92f1c3`). Its release run, from a clean
clone of `f208c63`, signed off the five lanes and stopped at the first top,
whose crossings check found the resets' shift-mode crossing unlisted. That
crossing is now listed. The check passes on every top of the development
build, and the hand-off top, prescreen_eco, gave SIGNOFF PASS there under
`--release` (runs/release-1.3.1.rst). The release run is to be repeated.

## Closed and open

Closed:

- Release 1.3.1's design work, on the development build: the top's abstract
  and Liberty views in every hand-off, read back against the layout; the
  pin contract in doc/pins/; scan_en timed in shift mode; each new check
  seen to fail on a spoilt copy (doc/integration.rst).
- Releases 1.0 to 1.3, each SIGNOFF PASS under `--release` in release
  1.3's run (doc/releases.rst).
- The design review's findings, H1 to H6 among them, each with what covers
  it (doc/design_review.rst).
- The landing checks (`make ci`): 53 passed, 0 failed, 4 listed in 37
  minutes on a clean clone of `a92f1c3` with an empty HOME.

Open:

- Release 1.3.1's release run, to be repeated from a clean clone of
  `a92f1c3` or later.
- The router's 60 DRC markers at the notch on every top (tool rows in
  signoff/pending); sign-off's routing and sampled drc checks pass.
- The top's Liberty reads the scan and verdict outputs up to 28 ps
  optimistic against the layout at the slow corner; the read-back allows
  30 ps, and the cause is not traced (doc/integration.rst).
- Every pin order but the verdict's was chosen by the pin placer; the pin
  tables fix it as the contract (doc/integration.rst, Pin tables).
- `make handoff` calls the stock flow's finish step, which merges the top's
  GDS again, so the ECO of release 1.0's top runs again after sign-off with
  the same inputs.
- The proofs in `make ci` run out of their time-outs on a loaded machine,
  as two landing runs beside the release run showed.
- Older items: the derivative's lane hold of +10.9 ps and its top's 7
  global-route edges, latency behind a slow short block (up to 277 cycles,
  unchecked), the ECO's split path run only on seeded copies, and top
  mutant 104 in the locked bench's counts (doc/releases.rst).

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
