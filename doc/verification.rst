Verification
============

The testbench (``tb/prescreen_tb.sv``) drives ``prescreen`` at its ports only,
with the reference model (``model/prescreen_model.sv``) predicting every
verdict bit for bit from the Interface note. It was written from the
specification, apart from the RTL. A scoreboard checks each verdict exactly
once and in order, with its tag. Protocol monitors hold m_verdict to
valid-and-ready rules and the register port to AHB-Lite.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - workload
     - 129 blocks of mixed data at full intake rate, consumer always ready; prints cycles_per_block and verdict_latency_cycles and fails above 64.0 and 228
     - throughput, latency, R3
   * - backpressure
     - random tvalid gaps and random m_verdict_ready
     - R8
   * - queue_full
     - consumer stalled for over 4,600 cycles at full rate; exactly 66 blocks (64 slots and two output entries) are taken
     - S1
   * - framing
     - short blocks (a one-beat block followed by full blocks at full rate), long blocks, framing interrupt
     - R5, S2, S3
   * - slow_start
     - each lane takes a two-beat short block with its beats 101 cycles apart and a good block with a pause of 16 to 32 cycles after beat 0, each followed by eight blocks at full rate with the consumer always ready. Fails on a good block above 228 cycles, or if fewer than all 68 good blocks are checked. Runs after framing (``+test=framing,slow_start``)
     - latency, S2
   * - hard_cases
     - the repeated 64-byte record (h0 = 96, h1 not 127), the last block of a burst, a short block on lane 3 followed by its next block, blocks that pause before their unsampled last beats, blocks at entropy steps, fill blocks with one pair bin above 512, a lane's next sample starting one cycle after its estimator's last read
     - R1, R4, S3
   * - thresholds
     - threshold sets changed at sample boundaries at full rate; no verdict mixes two sets; a block whose h0 equals the last set's bypass limit
     - R2
   * - reset_core, reset_fabric, reset_both
     - each reset alone and both together, in mid-traffic, at their minimum lengths; an AHB access in the first cycle after rst_fabric_n; verdicts of accepted blocks lost after a core reset
     - R5, R6, R7
   * - reset_sweep
     - a reset landing in each cycle of a threshold transfer between the clocks
     - R6, S4
   * - registers
     - reset values, read and write, write-one-to-clear, ERROR responses, snapshots in every cycle, interrupt
     - R10
   * - random (seed 7)
     - a random mix of all of the above
     -

All runs take 2.3 s together in the simulator that sign-off uses (run
``build/signoff/top_mut2``), and the workload run gives cycles_per_block
64.00 and verdict_latency_cycles 225 there. The lane's bench check gives the
same figures in 2.4 s (run ``build/signoff/lane_mut2``). hard_cases and
thresholds also pass in four states in the simulator (four-state runs in
``build/tb_mut2``).

The fill blocks are mostly one byte value (0x00, 0x20, 0x40 or 0x60) with a
random byte in about one place in four. The byte is chosen so that the
largest pair bin falls on counter position 0, 1, 2 or 3 of a bank word, one
block for each. The bench takes each block's seed from a list, checks with
the model that the largest bin holds 513 to 1,023 pairs, that its T entry is
not zero and that S0 - S1 lies within 512 below a step of h1 (1 to 126), and
searches on from that seed if not. Each block is sent four times in a row so
that every lane takes it. Only such a count drives the estimator's top digit
c[10:9] * T. The constant and zero blocks have a pair bin of 1,024, whose T
entry is 0, and their h1 is limited at 0.

.. list-table::
   :header-rows: 1

   * - counter position
     - seed
     - pair bin
     - count
     - h0
     - h1
   * - 0
     - 00000520
     - 000
     - 574
     - 43
     - 28
   * - 1
     - 20000E96
     - 041
     - 567
     - 42
     - 29
   * - 2
     - 400008CA
     - 082
     - 607
     - 40
     - 27
   * - 3
     - 6000002A
     - 0C3
     - 578
     - 42
     - 28

At the end of hard_cases, block A is sent four times at full rate, the
intake is idle for one cycle, and block B is sent four times. Each lane's B
sample therefore takes its first word one cycle after A's last estimator
read, and B's first pair reaches pair bank 0 two cycles after that read. The
read's zero write lands at the edge that takes B's read address, so the
memory still returns A's word, and the count must come from the second
forwarding entry, which holds a whole-word write. In A, every sample byte at
a multiple of 8 is 0xFF and the others are 0x00, except byte 1,017, which is
0x20. Bank 0 then holds 127 pairs in bin 1FE (word 127, counter 2), and A's
last bank 0 pair lies in bin 1FF, counter 3 of the same word, which is the
counter that the last estimator read carries. B starts with the pair
(0xFF, 0x00) and is random after it. The bench checks with the model that B's
h1 would change if bin 1FE kept A's 127 pairs, and searches on from its seed
if not. h0 and h1 below are the model's, as hard_cases prints them (run
``build/signoff/top_mut2``), and the last column is what the design gave
with mutant 28 below (``build/tb_mut2``).

.. list-table::
   :header-rows: 1

   * - block
     - seed
     - h0
     - h1
     - h1 with A's pairs kept
   * - A
     -
     - 10
     - 8
     -
   * - B
     - 70D00001
     - 126
     - 12
     - 0

The thresholds run ends with a text block whose h0 equals the bypass limit of
the last set (set C, 68, one above the probe's h0), found with the model from
seed 7E570114. The limit has bit 1 clear, so a captured limit bit stuck at one
raises the limit past the block and takes it out of bypass. The probe's own
h0 (67) has that bit set and cannot show it.

Coverage and mutants
--------------------

Top level, with the intake's lane hold and the slow_start test (sign-off's
bench, coverage and mutants checks, run ``build/signoff/prescreen.function``
of a development clone at commit ``1357671``):

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - lines
     - 100% of 867
     - 90%
   * - branches
     - 100% of 399
     - 90%
   * - mutants caught
     - 29 of 30
     - 26
   * - control mutants caught
     - 18 of 20
     - 14

The counts and survivors are the same as before the intake repair
(``build/signoff/top_mut2``). The new code in rtl/feed.sv moved two of the
survivors' numbers: sign-off now calls 101 and 104 below 102 and 105, and
the project's files keep the old names. These counts are sign-off's, and
its mutants check counts the three below as survivors. The bounded
equivalence proofs are the project's own (``make proofs``, described in the
note Bounded equivalence proofs). They show two of the three unobservable
within their bounds. The third, 104, no longer shows at the ports in any
stream we know of.

* ``rtl/cdc_req.sv`` line 23, ``req`` stuck at 1 in ``req && ack_seen``.
  acked is read only by set_delivered and user_inflight. The two forms give
  these registers different values only while the fabric end is out of
  reset with ack_seen high and req low, and user_inflight set or
  set_delivered clear. The proof puts the mutated register block beside
  u_ahb in the top, and the two agree in set_delivered, user_inflight,
  thresh_req, snap_req, ahb_hreadyout and ahb_hresp for 200 solver steps (50
  clk_core cycles). The design alone never reaches the state above in 320
  steps. Both resets are at their minimum lengths or longer, and the clocks
  take every phase of a ratio between 1.5 and 2.0
  (``build/proofs/thresh_acked_mutant`` and ``_condition``). Within 111
  steps the covers reach a reset that finds the acknowledge seen at the
  fabric end, the end leaving that reset and a set delivered after it. With
  the echo input left free the proof fails at step 67, so it is the echo
  that keeps the mutant out of sight.
* ``rtl/feed.sv`` line 144, the reset of ``u_feed2.ram_ce`` lost (101). It gives
  extra RAM reads in reset, whose data is dropped because ``data_valid`` is
  reset. The proof starts the feed and its mutant from any state with equal
  registers, with resets of 8 cycles or more. For 64 cycles the two write
  the same words, send the lane only words that both read at the same
  address in the cycle before, and agree at the lane port
  (``build/proofs/feed_ce_mutant``). A copy whose ram_we loses its reset too
  fails in cycle 1.
* ``rtl/feed.sv`` line 49, the credit test of ``u_feed0`` stuck true (104).
  Sign-off's bench starts blocks for one lane at least 256 cycles apart, and
  the lane takes a word every update cycle, so the credit never fell below
  10 at lanes 0 to 2 and 6 at lane 3 in any of its runs. The stream of
  ``tests/top_credit_tb.sv`` (a two-beat short block to lane 0 with G idle
  cycles between its beats, then eight 64-beat blocks at full rate) made
  lane 0 hold block 105's first words while it ended the short block late,
  and the mutant overran the lane's 16-word input buffer. The intake now
  holds block 105 until lane 0 is free, so feed 0's credit falls no lower
  than 7 there (a read needs 4), and at G = 30, 40 and 61 the design and the
  mutant both give the model's nine verdicts, 3F0C105 and 3E8C109 among
  them. ``make top-credit-mutant`` therefore fails, and is listed in
  signoff/pending. We know of no legal stream that makes the credit test
  bind at lane 0. The bounded check for the state (``make
  proof-credit``) reached 212 cycles in its 240 s limit and is kept only as
  a record, as the note Bounded equivalence proofs (section Top mutant 104)
  describes.

Lane, run through the top-level bench as ``dut.u_lane0`` (sign-off's bench and
mutants checks, runs ``build/signoff/mut29`` and ``build/signoff/lane_mut2``).
Coverage was not run at this level.

.. list-table::
   :header-rows: 1

   * - figure
     - before the fill blocks
     - with them
     - with the forwarding and limit blocks
     - bar
   * - mutants caught
     - 26 of 30
     - 28 of 30
     - 30 of 30
     - 26
   * - control mutants caught
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 14

The first column comes from the mutants check alone on the earlier bench, a
first run into ``build/signoff/mut29`` that the second one replaced. The
third column is ``build/signoff/lane_mut2``. Two mutants were caught in
hard_cases by the fill blocks:

* 29, ``rtl/estimator_term.sv`` line 107, ``digit_top[3]`` stuck at 0 in
  ``g_counter[2].u_pair_term``. It loses 4,096 from S1 when a pair bin on
  counter position 2 holds 513 to 1,023 pairs and its T entry has bit 3 set.
  The fill block on bin 082 (607 pairs, T = 937) sits 23 below a step of
  S0 - S1, so the design gives h1 28 against the model's 27.
* 12, ``rtl/estimator_table.sv`` line 8, ``value[0]`` inverted in
  ``g_counter[1].u_byte_term``. The same block shows it.

Two more are caught by the blocks added after them:

* 5, ``rtl/classifier.sv`` line 31, ``cfg_h0_bypass_q[1]`` stuck at 1, in
  thresholds. The captured limit reads 70, so the limit block (h0 68) gets
  class 1, where the model gives class 0.
* 28, ``rtl/hist_bank.sv`` line 164, ``g_pair_bank[0].u_pipe.fwd1_whole``
  stuck at 0, in hard_cases. B's first pair misses the forwarded zero and
  adds one to A's 127 pairs, so every lane gives B h1 0 against the model's
  12.

Two control mutants survive sign-off's bench, which drives the lane only
through the top. The counts above are sign-off's and stay as they are. The
project's own checks below now settle both: one is caught by the lane's
unit test, and the other is proved unobservable.

* 108, ``rtl/hist_bank.sv`` line 124, the reset of
  ``g_pair_bank[5].u_pipe.s3_write`` lost. s3_write then keeps the
  operation that was in S2 for one more cycle after the lane's reset flop
  falls, and the bank writes one extra word during reset. Sign-off's proof
  cuts the bank macro out and sees the extra write at its pins. No port of
  the lane can show it. The Specification (Lane, Clearing) has the lane
  write zero to every word for 128 cycles after a reset before it takes a
  word, and the Interface note (Resets) lists SRAM contents among what a
  core reset leaves. A bank write in reset is therefore not a fault, and a
  testbench monitor on the macro's write enable would test the RTL rather
  than the specification, so no unit-test case was added. The proof starts
  the lane from any state, with the mutant's registers equal to the
  design's, and with resets of 8 cycles or more. The two agree at the bank's
  pins apart from the extra write, and in write data and estimator word. A
  read of a word that only the mutant wrote is never used, because S3 then
  takes every counter from a forwarding entry, and four cycles after the
  clear no such word is left. The bound is 200 cycles, which covers the
  reset, the clear and 60 cycles of updates
  (``build/proofs/bank_write_mutant``). With s3_write stuck at 1 the proof
  fails at cycle 141.
* 110, ``rtl/lane_sequencer.sv`` line 70, ``hold`` never set. hold matters
  only while the next sample's first word waits in the input buffer before
  the estimator's last read. The top never sends it earlier, but the
  Interface note (Lane ports) lets a feed send whenever it holds a credit.
  Caught by the lane's unit test (``make lane-unit``): its early first word
  case sends the next sample's first word about 60 cycles before the
  estimator's last read. The design holds it and runs the two samples back to
  back, 256 cycles apart. The mutant takes it at once, so the first sample
  is classed with the second one's thresholds and repeat count (class 0 and
  R 2 against 2 and 127), on seeds 1 to 3 (``make lane-unit-mutants``,
  ``build/mutants_lane/lane110``). The back-to-back samples at the start of
  the unit test fail with it as well.

Other checks
------------

* A four-state run in the simulator (``tests/xprop_tb.sv``) resets both
  domains and checks that s_axis_tready, m_verdict_valid, ahb_hreadyout,
  ahb_hresp and irq are never unknown after reset has acted.
* The reset runs also pass from random two-state start states.
* ``tests/lane_unit_tb.sv`` tests the lane alone against its own computation
  of the verdict arithmetic, back to back and with input gaps, at W = 8 and
  W = 4, and with a next sample's first word sent early (``+early_only``
  runs that case alone). ``+class_rule=1`` (the default) computes release
  1.x's class rule and ``+class_rule=2`` revision 2's; the run fails unless
  at least one checked sample reaches both h0_bypass and rep_fast, where the
  two rules differ (three samples do on each of seeds 1 to 3).
  ``make lane-unit`` runs rule 1 on the released RTL, ``make lane-unit-rev2``
  rule 2 on revision 2's patched RTL, and ``make lane-unit-rev2-bad`` runs
  each rule on the other revision's lane and fails unless both runs fail in
  a sample's class (seed 1: samples 3, 10 and 14 in both runs; release
  1.x's rule on the patched lane reads class 1 where it expects 0, revision
  2's rule on the released lane class 0 where it expects 1).
* ``make lane-unit-mutants`` runs the unit test on a copy of the RTL with
  lane mutant 110 in ``build/mutants_lane/`` and fails unless every seed
  catches it, and ``make proofs`` fails unless every proof holds and every
  bad input fails.
* ``make top-credit-mutant`` runs ``tests/top_credit_tb.sv`` on the RTL and
  on a copy with top mutant 104 in ``build/mutants_top/``, and fails unless
  the RTL passes and the copy fails at every gap. The copy now passes, so
  the target fails and is listed (entry on top mutant 104 above).
* The scan shift simulation (scripts/scan_shift.py) shifts a pattern through
  every chain of the final netlists.

Revision 2
----------

Revision 2 of the grade has its own RTL, model and testbench, each a patch
in ``eco/rev2/`` that ``make rev2-src`` applies to copies in
``build/rev2/src/``; tb/ and model/ stay as released and still pass on
release 1.0's and 1.1's RTL. The patched bench expects ID 0x50530208 in every
register check and adds ``class_rule``, which runs after ``thresholds`` in
the same run (``+test=thresholds,class_rule``, since sign-off takes twelve
runs and the released list has twelve; each test after the first starts
from a reset of both domains):

* each branch of the new rule at its threshold edges, on text blocks with
  h0 67, h1 31 and R 367: R reaching rep_fast with h0 at h0_bypass gives
  class 1, R one below gives class 0, h1 below h1_strong gives 2 and the
  rest 1; a second block at its own edges keeps lane mutant 5
  (cfg_h0_bypass_q[1] stuck at 1), which the thresholds case no longer
  catches under the new rule;
* the reach at the reset thresholds: a random 2 KB unit stored twice at
  distance 2,048 gives h0 122, h1 8, R 354 and class 1 (bypass in release
  1.1); the same unit with a copy at distance 2,112 gives h0 125, h1 12,
  R 60 and stays class 0; a random block gives R 45. Both are checked
  directly and against the patched model;
* both threshold extremes on 12 kinds of good block: h0_bypass = 0 with
  rep_fast 1,017 or 2,047 bypasses all 12; rep_fast = 1,016 gives class 1
  only to an 8-byte pattern repeated through the block (R 1,016); rep_fast = 0
  gives class 1 to all 12, and a short block still gets class 3;
* the statistics after the pair: bypass +1, fast +1, strong and framing
  +0, repeats +414 (354 + 60);
* an ID read that expects 0x50530208.

Sign-off's function checks on the patched RTL (``signoff run
signoff/prescreen_1500_rev2.toml --only lock,design,bench,coverage,mutants``
and the same for lane_1500_rev2, in the development build): all 12 runs
pass at both levels, cycles per block 64.00 and latency 225 (limit 228),
lines and branches 100%, mutants 29 of 30 at the top (control 18 of 20) and
30 of 30 at the lane (control 18 of 20). The survivors are release 1.x's:
top 16, 101 and 104, lane 108 and 110, with the reasons above.
``make rev2-bench-bad`` runs ``class_rule`` and ``registers`` of the
patched bench on release 1.1's RTL and fails unless both fail; they do, on
the ID, on the branch where R reaches rep_fast and on the unit stored
twice.

The framing run also carries ``credit_gap`` (``+test=framing,credit_gap``),
which sends the stream of top mutant 104 above through the bench's driver,
scoreboard and model for G = 30, 40 and 61, each from a reset of both
domains, with the latency check on. Lane 0 updates the short block's two
words and then waits for the rest, so the intake holds block 5 by the gap
less those 8 cycles (23, 33 and 54 cycles), and the test checks exactly
that. Before the intake held blocks for their lane, the mutants check caught
104 in this run; it no longer can, as the entry on top mutant 104 above
explains. Sign-off's function checks on revision 2's top with the repaired
RTL (run ``build/signoff/prescreen_1500_rev2.function`` of a development
clone at commit ``850160d``) give lines and branches 100%, mutants 29 of 30
and control 18 of 20, with 16, 101 and 104 left (16, 102 and 105 in
sign-off's numbering). In the release run the same bench also
catches lane mutant 110 at the lane level (lane_1500_rev2: mutants 30 of 30,
control 19 of 20, with 108 left, which the bounded proof shows
unobservable).

The change itself is checked beside sign-off: the change lists are written
again from release 1.1's netlists by ``eco/rev2/plan.py``, which evaluates
the changed cones over random and near-equal operands before writing them
and must equal the committed lists; ``eco/rev2/applied.py`` finds every
connection of a list in the final netlist and no spare in use outside it,
and fails on the start's netlist; sign-off's equiv and rtl checks compare
each final netlist with the patched RTL's synthesis and the patched RTL.

Release 1.3: the W = 4 derivative
---------------------------------

The derivative has its own model and testbench, each revision 2's patched
copy with one more patch (``w4/model.patch``, ``w4/tb.patch``), applied by
``make w4-src`` to copies in ``build/w4/src/``. The bench was written from
the specification by someone other than the RTL patch's author. Every
figure that follows W is derived again at W = 4: ID 0x50530204 (and
ID[7:0] = W), 96 cycles a block, 356 cycles of latency, the block spacing of
96, the contention window (900 cycles), the late-last-beat limit (63 +
1,024/W = 319), the back-pressure periods and stall lengths (x 1.5), the
threshold-write offsets (72 to 102), the credit gaps (45, 60 and 93) and R's
bound in the snapshot check (1,020). The class-rule cases are computed with
the model at W = 4, never copied:

* each branch of revision 2's rule at its threshold edges, and R reaching
  rep_fast with h0 below h0_bypass;
* a block of one repeated 4-byte value, whose four windows fall in four
  banks (R 1,020, h0 32, h1 0), with h0_bypass 0 at rep_fast 1,017 and 1,020
  (class 1) and 1,021 and 2,047 (class 0), and 11 other kinds at the same
  settings;
* ``stream``: 65 blocks of 12 kinds at full rate, each first beat taken 96
  cycles after the last, every verdict once and in tag order, classes 0, 1
  and 2 all met, 96.00 cycles apart;
* ``reach``: R, h0 and h1 of 48 random and 480 structured samples with the
  model, printed as figures, with the bound's block added by construction,
  and failing unless the structured maximum of R is exactly 1,020; the
  blocks at both ends of each range go through the design;
* every reset, threshold-write, back-pressure, queue-full, framing and
  credit case of the released bench, run at W = 4 under its released name.

Sign-off's function checks, in run 2 of the derivative (the whole sign-off
of commit ``b311b8a``):

.. list-table::
   :header-rows: 1

   * - figure
     - lane_w4
     - prescreen_w4
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - cycles per block, latency
     - 96.00, 353
     - 96.00, 353
   * - lines, branches
     - 100% of 391, 100% of 168
     - 100% of 856, 100% of 400
   * - mutants caught, control caught
     - 27 of 30, 20 of 20
     - 29 of 30, 19 of 20

With the intake's lane hold and slow_start, the same checks on prescreen_w4
(run ``build/signoff/prescreen_w4.function`` of a development clone at
commit ``850160d``) give 12 of 12 runs passed, 96.00 cycles a block and 353
of latency, lines 100% of 874 and branches 100% of 409, mutants 29 of 30
and control 19 of 20.

The own checks of the derivative's function:

* ``make budget-probe-w4``: every block of three rounds at full rate takes
  351 cycles on lanes 0 to 2 and 353 on lane 3, 96 cycles apart. It fails
  on a wrong expected figure (seen with 350).
* ``make gap-probe-w4``: 48 blocks with 10, 15 and 20% source gaps on
  seeds 1 to 3, worst latency 352 and peak buffer fill 1 of 24. It fails on a
  latency over 356, a word arriving while a feed's holding word is full, a
  buffer overflow, a credit and depth mismatch or a verdict out of order.
  ``make gap-probe-w4-bad`` shows it failing on latency (357 to 361) with
  the feed that has no holding word and lane_free held high; the
  holding-word check was seen to fail
  on a copy whose pace rule was loosened (one clash a lane, a lost word,
  then the watchdog).
* ``make w4-bench-bad``: the W = 4 bench on revision 2's W = 8 RTL fails in
  the ID, the block spacing (64 cycles), the stream's spacing and the class
  rule.
* ``make w4-stream-bad``: the stream test fails on a copy with reorder
  slots 4 and 5 swapped (verdict 4 has tag 105, expected 104).
* ``make lane-unit-w4``: the lane's unit bench at W = 4 with revision 2's
  rule, three seeds.

Survivors of the lane's mutants check, each settled outside sign-off,
which still counts them:

* 10, ``lane_buffer.sv`` line 51, the first flag of buffer entry 21 stuck at
  0. Every sample is exactly 1,024/W = 256 words, because a feed reads all
  32 slot words of every block, short ones included, so first words only
  ever land in entries 0, 16 and 8 (256 mod 24 = 16). A bounded equivalence
  proof compares the buffer with its mutant from any state with equal
  registers whose write pointer agrees with the sample's word count modulo
  8, with whole samples and at most 24 words outstanding: smp_ready,
  head_valid and head_first agree for 12 cycles. With first flags allowed
  on any word it fails at step 2, and its covers are reached (``make
  proofs-w4``).
* 17, ``hist_bank.sv`` line 166, pair bank 3's forwarding valid held high
  after reset, so an idle slot leaves a forwarding entry of zero behind.
  The lane unit bench catches it on seeds 1 to 3 (a constant zero sample
  with gaps gives h1 44 against 0).
* 25, ``hist_bank.sv`` line 164, pair bank 0's whole-word forwarding stuck
  at 0, so the first pair after the bank clear adds to the word's power-up
  contents. The lane unit bench catches it on seeds 1 and 3; on seed 2 the
  power-up contents happen to equal the cleared word (``make
  lane-unit-w4-mutants``).

The top's survivors are release 1.x's faults under this run's numbers: 15
(``cdc_req.sv`` line 23) and 100 (the lost reset of u_feed2's ram_ce, in the
derivative's feed with its holding word). The bounded equivalence proofs run again on the
derivative's own files (``make proofs-w4``): the feed with the mutant and
the feed without it, ``feed #(.W(4))`` with its holding word, agree at the
lane port for 96 cycles from any equal state (one minimum reset and two
buffer words through the holding word end by cycle 36), and a copy whose
ram_we loses its reset too fails at cycle 1; the mutated register block
agrees with u_ahb for 200 steps, the design never reaches the state that
tells them apart in 320, and with the echo cut the proof fails at step 67,
as in release 1.x. Every cover is reached (``make proof-covers-w4``).

Weaknesses
----------

* The forwarded whole-word write is met only in pair bank 0, after the
  estimator's last read, with one pair of counters. The other pair banks
  meet it only by chance in random traffic.
* The fill blocks sit within 512 below a step of h1, so a lost bit of the
  top digit shows only where that block's T entry has the bit set. Each
  counter position is tried with one count.
* Threshold checks accept either set for a verdict whose sample starts within
  40 cycles of a change, so a mix is caught only in fields that the probe
  blocks are sensitive to.
* The check on blocks that pause before their last beats relies on the
  design's rule that beats 61 to 63 are not sampled, beyond what the Interface
  note promises, with a margin of 3 cycles.
* The snapshot test hit the closing handshake 24 times at the design's clock
  periods; other periods were not tried.
* test_mode is raised only during reset, for the bypass branches. Scan and
  test-mode behaviour are covered by the scan shift simulation alone.
* A register read directly behind a write to the same register, and an
  interrupt event meeting a write-one-to-clear in one cycle, are not checked;
  the second cannot be reached from the ports.
* The derivative's lane equivalence job lets the reference's x take any
  value, so the input buffer's outputs at pointer values 24 to 31 go
  uncompared. The job stops if the reference holds any other x (seen to
  stop on the top's reference, whose x are elsewhere). The pointers never
  reach 24: ``make proofs-w4`` proves by induction that both pointers of the
  patched buffer stay below 24 from reset (w4/proofs, section Buffer
  pointers), and the same proof fails on a copy that wraps write_ptr at 24.
* In the derivative, the holding word's rule (no read data arrives while the
  holding word is full and the shift register is busy) rests on the
  two-cycle read and W <= 8, and is checked by the gap probe alone.
* Feed 0's credit test no longer binds in any stream we know of, at W = 8 or
  W = 4, since the intake holds each block until its lane is free. Top mutant
  104 and the derivative's feed 0 without credit (``make top-credit-mutant``,
  ``make w4-credit-mutant``) are therefore no longer caught, and are listed
  in signoff/pending.
* The derivative's buffer depth of 24 keeps the early reads' margin only
  because the rule's 18 words are rounded up; at the bare rule, reads would
  be just in time again.
* With the derivative's reset rep_fast of 256, text blocks (R 412 to 422)
  and record blocks (R 582) get fast LZ, and all-zero or constant blocks sit
  just below (R 255).
