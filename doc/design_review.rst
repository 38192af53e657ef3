Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan added cases S1 to S4. Every fix below is in the
specification. The last column names the testbench run (``+test=NAME``) or the
flow check that covers the case.

Budgets recomputed and found to hold: lane area and utilization (62%), the
macro pin gaps (about 13 um a bank), the top outline and lane positions, pin
counts per edge, the histogram loop at the slow corner, the port budgets, the
latency budget, the 256-cycle sample interval, the drop split against the
estimated power, and the cell counts against the sign-off capacity.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One repeated 64-byte record of 64 distinct bytes: h0 = 6.0 and the true
       h1 is 0, but two pairs sharing a hash bin make S1 larger than S0, and a
       7-bit h1 wraps to 127 (incompressible).
     - serious
     - h1 is computed signed and limited to 0 to 127; h0 is tested first.
     - ``hard_cases``
   * - R2
     - At full rate the classifier finishes a few cycles into the next sample,
       so a single capture register hands it the next sample's thresholds and
       a repeat count that has restarted.
     - serious
     - Thresholds and the frozen repeat count travel with the sample; a lane
       holds two sets.
     - ``thresholds``
   * - R3
     - If smp_ready means the lane has left its estimator phase, the next
       sample arrives 4 to 8 cycles late and a block takes 65 to 66 cycles.
     - serious
     - The lane has a 16-word input buffer and returns credits, so the next
       sample waits at the lane when the estimator ends.
     - ``workload`` (cycles_per_block)
   * - R4
     - Windows at the end of a sample need the next sample's bytes, which for
       the last block of a burst never come.
     - minor
     - Windows and pairs wrap within their 64-byte beat.
     - ``hard_cases`` (last block of a burst)
   * - R5
     - A core reset after beat 20 of a block: with fixed 64-beat counting the
       source's beat 21 becomes beat 0 and every later block mixes two.
     - serious
     - Framing by tlast, class 3 for short and long blocks, and after a core
       reset the first beat accepted starts a block. Lost verdicts are stated.
     - ``reset_core``, ``framing``
   * - R6
     - A toggle handshake whose core end is reset alone shows a false event,
       and thresholds in the two domains drift apart after a one-sided reset.
     - serious
     - Four-phase handshakes only, each reset synchronized into the other
       domain, both ends idle during either reset, thresholds resent after
       either reset.
     - ``reset_fabric``, ``reset_both``
   * - R7
     - rst_fabric_n released on an edge, and a NONSEQ at the next edge meets
       flops held by a reset synchronizer, so the write is dropped with OKAY.
     - serious
     - Each reset is used directly in its own domain and synchronized only into
       the other.
     - ``reset_fabric`` (access in the first cycle)
   * - R8
     - A registered m_verdict_ready makes a verdict leave twice, or a ready
       drop loses one.
     - serious
     - m_verdict_ready drives the pop and load enable of a two-entry output
       buffer through one gate level.
     - ``backpressure``
   * - R9
     - A 20 ps setup reserve against an expected kit-update cost of 15 to
       25 ps.
     - minor
     - 30 ps reserve at the slow corner before the update, and the derived kit
       built early to measure it.
     - placed database timed with the derived kit
   * - R10
     - Registered AHB inputs cannot give hreadyout and hrdata in the data phase.
     - minor
     - AHB inputs may pass the address-phase decode into their first flops.
     - ``registers``; sign-off port budgets
   * - R11
     - The first drawing put the notch at 42% of the width and buffer 3 far from
       its feed path.
     - minor
     - Notch at x 289.5 to 482.5 and y 212.3 to 386, 10 um margins, buffer 3 in
       the sampler strip with its feed through the lane 1 and 2 channel.
     - floorplan check in CI
   * - S1
     - The consumer stalls for 4,600 cycles at full intake rate: 64 slots fill
       and verdict 66 overwrites unread verdict 2.
     - serious
     - A slot is reserved at a block's first beat and freed when its verdict
       leaves the queue; a new block waits while all 64 are reserved.
     - ``queue_full``
   * - S2
     - A one-beat block with tlast still takes 256 lane cycles, so its verdict
       and those of later blocks on its lane come about 278 cycles after their
       last beat.
     - serious
     - A framing error's verdict goes straight to the queue and its lane result
       is dropped; the next block starts at least 64 cycles after the short
       block's first beat. A block's first beat also waits until its lane is
       free, so a short block that arrives slowly delays no later block.
     - ``framing``, ``slow_start``
   * - S3
     - After a short block on lane 3 the next sample reaches the lane's input
       buffer early; a free-space ready with a 10-cycle round trip overflows it.
     - serious
     - smp_ready is a credit pulse for each word taken; the feed starts with 16
       credits, the buffer's depth.
     - ``hard_cases``, ``framing``
   * - S4
     - A reset of one domain changes a crossing's payload while the other
       domain captures it.
     - serious
     - Payload flops have no reset and are loaded only when a new request
       starts with both ends idle.
     - ``reset_fabric``, ``reset_both`` (reset in each cycle of a transfer)

Findings after first sign-off
-----------------------------

A reading of the signed-off state found the cases below. Each changed the
flow or the testbench, not the RTL, and each is covered by the run named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The top took its tap cell from its first threshold (LVT) and the lanes
       place the RVT tap, so sign-off's wells item at the top saw only the
       top's own taps and failed on 4,024 lane n-wells.
     - serious
     - Both levels name TAPCELL_ASAP7_75t_R and the RVT tie cells.
     - top sign-off, lvs (runs/prescreen-rebuild.rst)
   * - F2
     - The frozen top already barred the SLVT flops and latches that only the
       late kit update bans, so the ECO had nothing to swap.
     - serious
     - The frozen flows bar only the platform's list, flops without a scan
       twin, and latches. The rebuilt top holds 70 SLVT scan flops, which the
       ECO swaps.
     - ECO sign-off of the top
   * - F3
     - An xp33 master with no allowed cell of the same function would stop the
       ECO round.
     - serious
     - A generated table gives every banned master a replacement, and splits
       a master with no allowed size into allowed cells of the same function.
     - ``make eco-table-check``, ``make eco-test``
   * - F4
     - Flat timing failed its annotation item on 156 adder outputs inside the
       lanes, which are open pins with no net.
     - minor
     - An open pin counts as unread; loads are counted through the lane ports.
     - ``make check-flat-timing-test``
   * - F5
     - Lane mutant 29 (a digit of the pair term stuck at 0) survived, since no
       block had a pair bin between 513 and 1,023.
     - minor
     - Four fill blocks chosen with the reference model.
     - ``hard_cases``
   * - F6
     - The rebuilt top kept only 26.1 ps of setup at the slow corner, against
       the 30 ps reserve, on a reset path with hold buffers.
     - serious
     - The top's repair keeps 40 ps of setup before routing and 35 ps after.
     - top sign-off (runs/prescreen-rebuild.rst)
   * - F7
     - The hand-off constraints sourced the sign-off command's procedures for the
       mean clock arrival, which chip integration does not have.
     - serious
     - The hand-off SDC of each level and mode is written by the timer from
       the final layout, with port delays as numbers.
     - ``make handoff``, ``make handoff-test``

Findings of the release 1.0 review
----------------------------------

A reading of release 1.0 as handed off found the cases below. None changed
the RTL or the layouts of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flat hold at the fast corner read +5.9 ps on the intake inputs, where
       the top's own sign-off reads +17.8 ps.
     - minor
     - The lanes' registers had moved the mean clock arrival that port budgets
       count from. Flat timing now takes the port constraints as the top with
       the lanes' views resolves them, one corner a session, and reports how
       far the views read above the netlist at the lane pins.
     - ``make check-flat-timing`` (runs/flat-timing.rst)
   * - R2
     - Five surviving mutants rested on arguments backed by simulation
       monitors.
     - minor
     - A lane unit case catches 110; bounded equivalence proofs show 108, 16
       and 101 unobservable. 104 stays open.
     - ``make lane-unit-mutants``, ``make proofs``
   * - R3
     - The top's picture showed every lane's own wiring.
     - minor
     - Lanes, memories and pin groups are drawn as outlines and names over
       the top's own wiring.
     - ``make pictures``
   * - R4
     - The cycle budget summed to 222 against 225 measured.
     - minor
     - The lane input buffer's fill flop adds one cycle; lanes 0 to 2 take
       223 and lane 3 225.
     - ``make budget-probe``
   * - R5
     - The top's configurations listed the register-file macros twice.
     - minor
     - One entry each.
     - sign-off of prescreen and prescreen_eco

Review of revision 2
--------------------

Revision 2 of the 1.5 GHz grade (release 1.2) changes the class rule and the
ID in metal alone. A reading of its plan against the released interface, the
classifier and register RTL, the spare lists and sign-off's frozen items
found the cases below before any change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The reason given for the change, a copy of a high-entropy extent inside
       a block, mostly does not move: the sampler keeps one beat in four and
       windows wrap inside a beat, so R rises only where content repeats
       within about 16 bytes of a multiple of 256 bytes.
     - serious
     - The specification states the reach: a high-entropy unit of about
       1.5 KB or more held twice at such a distance moves from bypass to fast
       LZ; a misaligned copy stays bypassed.
     - patched bench: a 2 KB unit stored twice that moves and a copy at
       distance 2,112 that does not, both against the patched model
   * - V2
     - Firmware that bypasses everything with h0_bypass = 0 gets class 1 for
       every block with R >= rep_fast, and rep_fast = 0 sends every good block
       to fast LZ; no select bit can be added in metal.
     - serious
     - Revision 2's threshold meanings are stated: bypass-all is
       h0_bypass = 0 with rep_fast of 1,017 or more, rep_fast = 0 bypasses no
       good block, and firmware chooses by ID.version.
     - patched bench: both extremes; Interface note (Class, revision 2)
   * - V3
     - make rebuilds release 1.1 with another tool build or a step cut short,
       and a cell lands a site away; sign-off's frozen check compares the ECO
       with that rebuild and passes, while the metal masks no longer fit the
       released base layers.
     - serious
     - A committed digest of release 1.1's base layers per level (every
       instance's master, place and orientation, fill included) is compared
       with the rebuilt start before the change and with its result after.
     - ``make rev2`` (eco/rev2/lane_1500.base, prescreen_1500.base);
       ``make rev2-checks-test`` fails it on a cell moved one site and on a
       swapped master
   * - V4
     - A detailed route that stops on untouched nets is cured by ripping up
       wires, clock nets among them; sign-off's frozen clock tree item
       compares cells, places and sinks only, so the lane's insertion delay
       could move and the top, balanced to release 1.1's lane, lose hold.
     - serious
     - The change keeps every clock net's wires: a script compares them with
       the start and fails on a difference.
     - ``make rev2`` (clock_wires.txt of each level); ``make
       rev2-checks-test`` fails it on a clock wire shifted one track; flat
       timing of the revised hierarchy
   * - V5
     - Bit 0 needs no h0 compare: the new bit 0 is the old bit 0 OR
       (R >= rep_fast).
     - minor
     - Stated; the risk is the repeat compare alone, which may take cells of
       one kind from two spare groups.
     - the change list (eco/rev2/lane_changes.txt)

Review of the W = 4 derivative
------------------------------

The derivative (release 1.3) runs revision 2's function at W = 4. A reading
of its plan against the W = 8 RTL, with the cycle-budget probe run on copies
patched to W = 4, found the cases below before the RTL patch was written.
The gap case (G1) was found later, by the derivative's testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The feed cuts each 256-bit buffer word into four 64-bit lane words and
       reserves 4 credits a read. A 32-bit lane then takes 4 of every 8
       bytes, counts 256 words across two blocks and returns one verdict per
       two blocks under the wrong tag.
     - serious
     - The feed takes W: 32/W lane words of 8W bits a buffer word, 32/W
       credits a read, and a holding word so that a read can be issued before
       the shift register empties (G1).
     - derivative bench ``stream`` (65 blocks at full rate, each first beat
       96 cycles after the last, every verdict once and in order against the
       model at W = 4); ``make budget-probe-w4``; ``make gap-probe-w4``
   * - D2
     - With the feed fixed, lane 3's 11-cycle credit round trip needs 11 + 8 -
       1 = 18 input buffer words. With 16, its first latency is 389 cycles,
       it falls 30 to 36 cycles behind a block, and at block 71 the intake
       starts a sample in the slot that lane 3 is still reading.
     - serious
     - The buffer depth follows W: depth >= round trip + 32/W - 1, rounded
       up to a multiple of 8, so 24 words at W = 4 and 16 at W = 8.
     - ``make budget-probe-w4`` (351 cycles on lanes 0 to 2 and 353 on lane
       3 in every block, no lane behind); the gap probe's buffer and credit
       checks; the workload's latency figure
   * - D3
     - R is at most 1,024 - W, so 1,020 at W = 4. Firmware that reads
       ID.version 2 and writes revision 2's bypass-all setting (h0_bypass 0,
       rep_fast 1,017) gets fast LZ for a block of one repeated 4-byte value.
       Random samples reach R of only 90 to 120, so a measurement alone
       would not find the bound.
     - serious
     - R's bound is stated by counting. The bypass-all setting that holds at
       every W is h0_bypass = 0 with rep_fast = 2,047, and firmware reads
       ID[7:0] for anything that depends on W.
     - derivative bench ``class_rule`` (the repeated 4-byte block with
       h0_bypass 0 at rep_fast 1,017, 1,020, 1,021 and 2,047: classes 1, 1,
       0, 0) and ``reach`` (fails unless R reaches exactly 1,020); Interface
       note (Release 1.3)
   * - D4
     - Two stacked sample buffers (97.6 um) beside an 83.7 um lane 2 do not
       fit the lane's height, and the W = 8 strip width (108.5 um) in the
       smaller box runs lane 0 into the notch.
     - minor
     - The stack of buffers 2 and 3 reaches north into the channel between
       lanes 1 and 2, and the strip's width is derived from the box.
     - ``make check-floorplan-prescreen_w4``; sign-off's macros and
       placement checks on prescreen_w4
   * - G1
     - At W = 4 a block with source gaps still fits the 96-cycle spacing, so
       a lane has no idle time. Each buffer read that an intake write pushes
       back left a bubble in the lane's word stream that was never made up,
       and latency reached 360 cycles at 10 to 20% gaps.
     - serious
     - The feed's holding word (D1). Source gaps are not contention, and the
       limit of 356 holds with them.
     - derivative bench ``random``; ``make gap-probe-w4`` (worst 352) and
       ``make gap-probe-w4-bad`` (357 to 361 without the holding word)

Findings after the derivative's first full pass
-----------------------------------------------

A reading of the derivative's first-pass records and reports, before its
release run, found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The lane's equivalence leaves the input buffer's outputs at pointer
       values 24 to 31 uncompared, and that the pointers never reach 24
       rested on reading the RTL.
     - minor
     - An induction proof that both pointers of the patched buffer stay
       below 24 from reset. The buffer has no scan or test input, so the
       property holds on the module as it stands.
     - ``make proofs-w4`` (``buffer_pointers``: holds; fails at step 26 on a
       copy that wraps write_ptr at 24; cover reaches 23)
   * - F2
     - Run l2's placed timing read -26.1 ps in the stage report and +58.3 ps
       in the repair hook, and the judgment to go on rested on the first.
     - minor
     - The stage report is written before the hook repairs the placement;
       the hook's figure is that of the saved database and matches sign-off
       after the tree (+37.5 ps). The record now uses it.
     - runs/w4-first-pass.rst (Placed timing of l2), both figures rebuilt in
       one session
   * - F3
     - The top's global route leaves 7 edges over capacity at sample buffer
       1's east pin face.
     - minor
     - The crowding follows the buffer's 512 data pins on one face. A wider
       channel (41 edges) and intake pins moved north (103 edges) made it
       worse, so the floorplan stays; detailed routing clears every edge.
     - runs/w4-first-pass.rst (Congestion at sample buffer 1); sign-off's
       routing and drc checks on prescreen_w4

Hand-off review of release 1.3
------------------------------

A reading of release 1.3 as the chip team that receives the block would read
it (constraints, flow scripts, run records, sign-off excerpts, integration
notes, hand-off scripts, README and pictures) found the cases below. No flow
was run for the reading. Release 1.3.1 answers them without changing a
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The top was delivered as GDS, netlists, SPEF and SDC only. The chip
       team could not place the L beside the dispatcher, keep the notch for
       it, or time the block's ports without the flat netlist and GDS.
     - serious
     - A LEF abstract of the top with the L as obstructions and the notch
       free, and Liberty views of the top at three corners with the lanes
       timed through their own views, for every hand-off, each read back
       against the layout and the top's own timing.
     - ``make handoff`` (top abstract: read-back, pins, notch, cover; top
       Liberty: constraints, arcs, read-back), each check seen to fail in
       ``make handoff-test``
   * - H2
     - Pin orders lived only in the layouts, and the lane's pin-order check
       compared the LEF with the same build's pin placement, so a rebuild
       that moved a pin passed.
     - serious
     - Committed pin tables (doc/pins/) written once from the final layouts,
       compared with every delivered LEF and DEF at 1 nm. The integration
       notes give each interface's edge, layer, range, pitch and bit order,
       and list as open that the pin placer chose every order but the
       verdict's.
     - ``make handoff`` (pin contract), failing on a pin moved by one track,
       dropped, added, put on another layer or swapped
   * - H3
     - scan_en was never timed for setup. Functional mode held it at 0,
       shift mode at 1, and the flow's exceptions kept it out of setup, so
       a slow scan-enable tree at the switch between shift and capture
       passed every check.
     - serious
     - Shift mode holds only test_mode. scan_en is free with the shift
       budget outside at both levels, so its tree to every SE pin and the
       capture paths are timed at 100 MHz. The flow's exceptions stay, with
       that reason.
     - sign-off's shift mode: the five lanes in release 1.3.1's stopped
       run, the tops' timing and crossings groups on the development build,
       and the shift figures per level in runs/release-1.3.1.rst; the whole
       release run is still to come
   * - H4
     - Deck DRC was quoted as 0 without saying that the deck samples a die
       of more than 36 windows, and the derivative's notch row cited a run
       that stopped at the lane.
     - minor
     - Every place that quotes deck DRC states the windows checked. The row
       cites release 1.3's run. Four more draws of the drc check on
       prescreen_eco, each listed with the windows along the notch's inner
       edges that it covered.
     - runs/release-1.3.1.rst (DRC draws), signoff/pending
   * - H5
     - The chip team's read-back of the top after the ECO gave +20.4 ps of
       setup where the README quoted sign-off's +32.9 ps.
     - minor
     - The README gives both. The same timing session on sign-off's
       parasitics reads +32.9 ps, so the difference is the extraction, and
       the delivered SPEF is the more pessimistic.
     - doc/integration.rst (Hand-off views), a scratch session of commit
       ``89a49e5``
   * - H6
     - The README was 338 lines with four pictures, led with the grade, had
       ten columns of targets, lacked the ECO's TNS and hold, and quoted an
       SLVT share that no run record held.
     - serious
     - A one-page README on release 1.0 after the ECO, one line a release,
       and release detail in doc/releases.rst and runs/. Every figure names
       its run, the SLVT shares among them.
     - README, runs/release-1.3.1.rst
