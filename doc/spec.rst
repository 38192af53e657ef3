Compressibility pre-screener: specification
============================================

The pre-screener sits in the compression path of an all-flash array
controller. Every 4 KB block passes it on a 512-bit AXI4-Stream, and for each
block it returns a 28-bit verdict that picks bypass, fast LZ or strong LZ
before the compressor pool commits the block. It is built in ASAP7 at 1.4 GHz
as one top level, ``prescreen``, and one hardened ``lane`` placed four times
(``u_lane0`` to ``u_lane3``).

What the ports and registers show is in the Interface note. This note says how
the design produces it.

Data flow
---------

* The intake registers each beat at the west edge, with s_axis_tready from a
  flop that is set a cycle ahead, and frames blocks by tlast.
* The sampler keeps beats 0, 4, ..., 60 of each block and writes each kept beat
  as two 256-bit words into the sample buffer of the block's lane
  (fakeram7_64x256, two slots of 32 words). Blocks are dealt to lanes 0 to 3
  round-robin, from lane 0 after a core reset, framing errors included.
* A feed port per buffer reads one word every four cycles and sends it to its
  lane as four 64-bit words, one a cycle, while it holds credits.
* Each lane counts a byte histogram, a hashed pair histogram and repeated
  4-byte windows over the sample, W bytes a cycle, then estimates order-0 and
  order-1 entropy and picks the class.
* The top pairs each result with the block's tag and sequence number from a
  per-lane tag FIFO and writes the verdict into the reorder queue
  (fakeram7_64x28) at the slot of its sequence number. The queue's head is
  read into a two-entry output buffer that drives the verdict port.
* AHB-Lite registers on clk_fabric hold the thresholds, statistics and
  interrupt state, and reach the core through four-phase handshakes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per lane
     - top
     - total
   * - byte histogram bank
     - fakeregfile_64x64 (1R1W)
     - 8
     -
     - 32
   * - pair histogram bank
     - fakeregfile_128x64 (1R1W)
     - 8
     -
     - 32
   * - sample buffer
     - fakeram7_64x256 (1RW)
     -
     - 4
     - 4
   * - reorder queue
     - fakeram7_64x28 (1RW)
     -
     - 1
     - 1

Every macro sits behind its own wrapper (``bank_byte``, ``bank_pair``,
``sample_ram``, ``reorder_ram``). The kit ships no usable simulation model for
these four, so ``sim/`` holds one for each, with the LEF's pins and a
one-cycle read: an address taken at a clock edge gives its data after that
edge, and a read of a word written at the same edge returns the old word.

Lane
----

Schedule
  A sample takes 1,024/W = 128 update cycles and then 128 estimator cycles,
  256 in all. The estimator's first read follows the last update read in the
  next cycle, and the next sample's first update follows the last estimator
  read in the next cycle, if its first word is waiting. Update cycles can have
  gaps when the input buffer is empty; estimator cycles never do.

Input buffer
  16 words of 64 bits in flops, written from the registered smp_* inputs.
  Each word taken gives a pulse on smp_ready. The lane counts 1,024/W words a
  sample and uses smp_first only to capture the thresholds, so the feed must
  send every sample whole, framing errors included.

Bank pipeline
  Each of the 2W banks has one pipeline that serves updates, clears and
  estimator reads:

  #. S0: the bin (or the estimator's word number) is registered with its
     operation, and drives the macro's read address;
  #. S1: the macro takes the read address at the edge that ends S0;
  #. S2: the read word arrives. The counter is selected, incremented and
     registered, and so are the forwarding compares against the operations
     ahead;
  #. S3: a three-way select between the registered sum and the two forwarded
     sums drives the macro's write pins (address, word and mask). An estimator
     read or a clear writes zero to the whole word in S3, and the estimator
     read passes the forwarded word on.

  A read taken at an edge misses the writes of the two operations ahead of it
  (one is written at that same edge, the other at the next). Their address,
  counter and value are kept in two registers, and S3 takes the newest match.
  The result is as if every operation were done alone and in order. The macro
  read, counter select and increment into a flop is the lane's hardest path,
  and it is repeated in all sixteen banks.

Byte banks
  Bank k counts byte k of every lane word. A bin is a byte value: word
  v[7:2], counter v[1:0] (counter i in bits 16i+15 to 16i).

Pair banks
  Bank k counts the pair that starts at byte k of every lane word, at bin
  hash9: word bin[8:2], counter bin[1:0]. The pair at the last byte of a word
  needs the next word's byte 0, and at the end of a 64-byte beat the beat's
  byte 0, so pairs are formed one word late from the current word and the
  beat's first word, kept aside.

Presence banks
  W banks of 512 flops. Windows are formed one word late like the pairs, and
  need the next word's first three bytes. The exchange gives each bank the
  window at the lowest position that hashes to it, looks up its bit, counts a
  repeat and sets the bit. At the first word of a sample the banks read as
  empty and are written anew. Each bank is clocked in eight groups of 64
  flops, each behind a clock gate that opens for the group's writes and for
  the clear.

Estimator
  In estimator cycle j, every bank reads its word j (byte banks for j below
  64, pair banks for all 128). The estimator takes one word a cycle through
  twelve stages:

  #. E1 and E2: for each of the four counters of the word, the W banks'
     values are added in two halves and then whole (a count c of at most
     1,024, 11 bits).
  #. E3 and E4: the leading one of c gives the exponent e and the six bits
     below it, which address the 64-entry T table.
  #. E5 to E7: the term c * L(c) = c * T + (c * e) << 12 is formed from
     products of T with three-bit digits of c and of e with the two halves of
     c (E5), their sums as three partial products (E6) and the term (E7).
  #. E8 and E9: the four terms of each histogram are added in pairs, then
     whole.
  #. E10 and E11: S0 accumulates the byte sums. The word's byte sum less its
     pair sum is formed in E10 and accumulates into S0 - S1 in E11.
  #. E12: h0 and h1 are formed and limited as the Interface note gives.

Classifier
  The thresholds are captured with the sample's first word, and the repeat
  count is frozen at the last update. Both travel with the sample into the
  estimator, because the classifier finishes a few cycles into the next
  sample: a lane holds two sets.

Clearing
  After a reset the lane writes zero to every word of every bank for 128
  cycles before it takes a word.

Top
---

Intake and framing
  A beat is registered at the west edge. The frame counter counts beats of the
  block and gives short and long blocks class 3 as the Interface note says.
  A framing error's verdict goes straight to the reorder queue; its sample
  still runs through the lane, padded with whatever the buffer slot holds,
  and the lane's result is dropped. The intake keeps a block's first beat at
  least 64 cycles after the previous block's, so each lane gets a sample no
  more than once in 256 cycles.

  A block's first beat also waits until its lane is free. Each feed counts
  the cycles in which its lane holds no word and has none to read, and
  raises lane_free at 116 less twice its channel stages (116 at lanes 0 to
  2, 112 at lane 3), when a block taken then reaches the lane just as it
  finishes its estimator pass. At full rate the next block of a lane comes
  exactly then, so the intake never waits. A lane that lost cycles, to a
  short block whose padding is read only after its late tlast or at W = 4
  to a pause among a block's sampled beats, holds its next block's first
  beat back by as much, and every later block of the lane starts on time.

Sampler and sample buffers
  Kept beats go to the buffer of the current lane as two words at slot base +
  2k and + 2k + 1. The feed of each buffer reads a word only once it has been
  written, or once its block has ended early, and a sample's words in order.
  Lane 3's feed is pipelined through two extra stages because it crosses the
  channel between lanes 2 and 3.

Tag FIFOs
  Each lane has a FIFO of four entries holding tag, sequence number and a
  framing flag for each sample in the lane or its buffer.

Reorder queue
  64 slots; slot = sequence number mod 64. Valid bits are flops. A slot is
  reserved at a block's first beat and freed when its verdict is read from
  the queue, and a new block is not started while all 64 are reserved.
  Writes come first on the macro's single port, from a write queue of one
  entry per source. The head is read when its valid bit is set and the
  output buffer has room.

Output buffer
  Two entries. m_verdict_ready drives its pop and load enable through one gate
  level, so a verdict is handed out exactly once.

Crossings
  Thresholds fabric to core, snapshots and interrupt events core to fabric,
  each by a four-phase request and acknowledge through two-flop
  synchronizers. Each payload sits in flops without reset that the sender
  loads only when it starts a new request with both ends idle, so a reset of
  the sender cannot change a payload that the receiver is capturing. Each
  domain holds its end idle while its own reset or the synchronized reset of
  the other domain is active, and after its own reset until that reset has
  come back to it through the other domain's synchronizer and a third one
  (the echo). The round trip through two synchronizers can take longer than
  the shortest reset, so without the echo a request or acknowledge from
  before the reset could still arrive after it. Synchronizers sit behind ``sync_2ff``, and clock
  gates behind ``clock_gate``.

Cycle budget
------------

Latency is counted from the edge that takes a block's last beat to the edge
after which m_verdict_valid is high. A good block at full rate, with the
consumer ready:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - beat 0 accepted to the first sample word in the lane's input buffer (buffer write, feed read, macro read, feed output, lane input register, buffer store)
     - 7 (9 for lane 3, with two channel stages)
   * - input buffer to first word taken, because the buffer's fill count is a flop
     - 1
   * - first word taken to last estimator read (127 more updates, one cycle for the last word's pairs, 128 reads)
     - 256
   * - bank pipeline after the last estimator read (S1 to S3)
     - 3
   * - estimator stages E1 to E12 and the class into the lane's result flops
     - 13
   * - tag FIFO result and entry, queue write and valid bit
     - 3
   * - head read, queue macro read, output buffer
     - 3
   * - total from beat 0
     - 286 (288)
   * - less 63 cycles from beat 0 to beat 63
     - 223 (225)

The limit is 1,024/W + 100 = 228 cycles, so lanes 0 to 2 keep 5 cycles in
hand and lane 3 keeps 3. The pipeline depth P counted after the estimator's
last read is 22. That read is registered 201 cycles after the last beat (203
for lane 3), so the limit leaves 27 for P (25 for lane 3).

The figures come from a probe bench that stamps each stage boundary for three
rounds of four blocks at full rate (``make -f scripts/budget.mk
budget-probe``, Verilator, build/budget). Every block gives 223 cycles on
lanes 0 to 2 and 225 on lane 3. The testbench's workload reports its worst
block, which is on lane 3, as 225.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - uncertainty (hold, setup)
   * - clk_core
     - clk_core
     - 0.714 ns
     - 10 ns
     - 8 ps, 21 ps
   * - clk_fabric
     - clk_fabric
     - 1.25 ns
     - 10 ns
     - 8 ps, 38 ps

The 1.5 GHz grade runs clk_core at 0.666 ns with the same uncertainty, and
its port budgets keep their shares of the period (intake 300 ps, verdict
233 ps). Everything else in this section holds for both grades.

The clocks are asynchronous. Flops use synchronous reset, since the kit's scan
flops have none. Each reset is used directly in its own domain and is
synchronized into the other. test_mode opens every clock gate and bypasses the
reset synchronizers. Modes are ``func`` and ``shift``. In ``func``,
scan_en and test_mode are held at 0. In ``shift``, test_mode is held at 1
and scan_en switches between shift and capture, so it is timed at the shift
clock to every scan flop's SE pin with 30% of the period outside the top (60%
outside a lane, as for every lane port).

Scan
----

Scan flops replace every flop after the floorplan, and chains are stitched by
location after global placement: 8 a lane, 7 for the top's clk_core flops and
one for its clk_fabric flops. No chain mixes clocks or ends on a synchronizer's
first stage.

Levels and floorplan
--------------------

Lane: 160.0 x 107.2 um, ports on the west short edge, pair banks in a row
along the north edge and byte banks along the south edge, pins facing west
into gaps that hold their pipelines. Signals use M2 to M6 (M1 carries cell
pins and rails only), and the supply pins are M6 straps. The size comes from
the first synthesis at 62% utilization:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - synthesized area less the banks' Liberty area (9,756 - 4,036)
     - 5,720
   * - scan flops, 0.0729 um2 more for each of 10,040 flops
     - 732
   * - bank LEF area, 8 x 8.36 x 28 and 8 x 8.36 x 33.6
     - 4,120
   * - total to place
     - 10,572
   * - core at 62%
     - 17,052

At 1.5:1 this is 2,963 sites by 395 rows (160.0 x 106.65 um), and one spare row
at the north and south edges keeps the strap ends inside the die. Each bank
slot is 20.0 um wide, which leaves an 11.6 um pipeline gap west of each bank,
and the middle band between the bank rows is 45 um high. The plan's 171 x
114 um came from an estimate of 8,000 um2 of cells; the lane needs less.

Size
~~~~

The plan sized the design at about 65,000 instances a lane and 285,000 placed
instances over the hierarchy. The layouts place fewer logic cells and far
more fill. W = 8 is the top of its range, so the lane cannot grow without
logic that serves no function, and neither level is padded or cut. The
planned size is replaced by the measured one below (release layouts, counted
by ``scripts/cell_counts.py`` from each level's final DEF):

.. list-table::
   :header-rows: 1

   * - cells
     - lane
     - top
     - hierarchy (4 lanes and the top)
   * - synthesized (synthesis report)
     - 39,889
     - 15,499
     - 175,055
   * - placed logic, with scan, tree and repair buffers
     - 45,426
     - 26,803
     - 208,507
   * - taps
     - 4,588
     - 12,191
     - 30,543
   * - fill and decap
     - 45,265
     - 237,905
     - 418,965
   * - macros
     - 16
     - 9 (4 lanes, 5 memories)
     - 69 memories
   * - all placed instances
     - 95,295
     - 276,908
     - 658,084

Logic cells and taps come to 50,014 a lane and 239,050 over the
hierarchy, against the planned 285,000. The top's spare rows take decap,
which is most of its count.

Lane ports take 60% of the period outside the lane. A transfer between a top
flop and a lane flop has 714 - 21 = 693 ps. The top spends its share on its
flop, the sampler strip and the channel wire; the lane keeps 40% (286 ps) for
its port buffer, the wire to its first flop and setup.

Top: an L with a 1.25:1 bounding box of 482.5 x 386 um, the northeast corner
notched 40% of the width by 45% of the height. Lanes 0 to 2 are stacked beside
the sampler strip with channels of 12 um at most; lane 3 lies under the notch.
The outline keeps the plan's size, which was derived from a 171 x 114 um lane,
so the stack of the smaller lanes is centred with 20.2 um margins north and
south. The
intake is on the west edge, the verdict on the notch's inner edges, AHB-Lite
and scan on the south edge. Signals use M1 to M7, M8 and M9 carry power.

The static drop limit of 3% per rail is split as 2.0% for the top and 1.0%
inside a lane.

Revision 2 of the 1.5 GHz grade
-------------------------------

Release 1.2 is revision 2 of the grade, made on release 1.1's base layers by
a change of wiring alone. It changes two things:

* Class rule, in the lane's classifier: R >= rep_fast gives class 1;
  otherwise h0 >= h0_bypass gives class 0; otherwise h1 < h1_strong gives
  class 2; otherwise class 1. Class bit 1 is unchanged and the new bit 0 is
  the old bit 0 OR (R >= rep_fast), so the change needs the repeat compare
  alone, and one lane change serves all four placements.
* ID.version reads 2 (ID = 0x50530208), in the top's register block on the
  read path into the ahb_hrdata flops.

Ports, the register map, threshold widths and reset values, the verdict
format, the statistics (a block counts in its new class), cycles a block and
latency, outlines, pins and pin orders and the grade's timing targets are
those of release 1.1.

Reach. The sample keeps one beat in four and windows wrap inside a beat, so
R rises above random data's (about 40 to 70 at W = 8) only where content
repeats at a distance within about 16 bytes of a multiple of 256 bytes.
With the reset thresholds, revision 2 moves a block that holds a
high-entropy unit of about 1.5 KB or more twice at such a distance (a 2 KB
unit stored twice) from bypass to fast LZ. A misaligned copy stays
bypassed, and smaller repeated units already give h0 below 120. The
patched bench measures the pair: a random 2 KB unit stored twice at distance
2,048 gives h0 122, R 354 and fast LZ; the same unit copied at distance 2,112
gives h0 125, R 60 and stays bypassed; a random block gives R 45.

Threshold meanings. h0_bypass = 0 bypasses only blocks with R below
rep_fast, so bypassing every good block takes h0_bypass = 0 with rep_fast of
1,017 or more (R is at most 1,016), and rep_fast = 0 bypasses no good block.
No bit can select the rule in metal: THRESH has no free flop and the spare
flops are on clk_core. Firmware tells the revisions apart by ID.version.

The change. Synthesis merged the repeat compare into the lane's class
logic, so the change rebuilds the 11-bit compare from spare gates of the
group nearest the classifier and adds its result to the hold term of class
bit 0's next-state gate; the top takes three spare gates into the read path
of ahb_hrdata[8] and [9]. The RTL, model and bench of revision 2 are patches
that the build applies to copies, so release 1.0 and 1.1 build as before.

Release 1.3: the W = 4 derivative
---------------------------------

The derivative runs revision 2's function with lanes of W = 4, at 1.4 GHz on
the updated kit, for a controller that needs lower cost at lower throughput.
Its levels are ``lane_w4`` (the hardened lane, placed four times as
``u_lane0`` to ``u_lane3``) and ``prescreen_w4``. Module, port, instance and
register names, clocks, modes and the scan scheme are release 1.0's. The
class rule, thresholds, statistics and verdict format are revision 2's, and
ID reads 0x50530204 (version 2, W = 4).

Its RTL, model and testbench are revision 2's patched copies with one more
patch each (w4/rtl.patch, w4/model.patch, w4/tb.patch), which ``make
w4-src`` applies to copies in build/w4/src. The RTL patch makes each
constant that was sized at W = 8 follow W:

.. list-table::
   :header-rows: 1

   * - constant
     - rule
     - W = 8
     - W = 4
   * - lane words a buffer word, and their width
     - 32/W words of 8W bits
     - 4 of 64
     - 8 of 32
   * - credits reserved a buffer read
     - 32/W
     - 4
     - 8
   * - lane input buffer depth
     - round trip (11 on lane 3) + 32/W - 1, up to a multiple of 8
     - 16
     - 24
   * - feed's credits after reset
     - the buffer depth
     - 16
     - 24
   * - block spacing at the intake
     - (1,024/W + 128)/4
     - 64
     - 96
   * - ID[7:0]
     - W
     - 0x08
     - 0x04

The lanes take W from their own default (4 in the patched lane), since
synthesis cannot set a parameter on the hardened lane.

Feed
~~~~

A feed reads one buffer word every 32/W cycles and shifts it out as 32/W
lane words, one a cycle. At W = 4 a block with source gaps still fits the
96-cycle spacing, so a lane has no idle time to make up a bubble. Each feed
therefore has a 256-bit holding word: a read may be issued before the shift
register has emptied, and its data waits in the holding word until the shift
register takes it. A read that an intake write pushes back by a cycle or two
still arrives in time. Credits are taken for every word at the read, the
holding word included, so the buffer depth rule is unchanged. Without the
holding word, and with lane_free held high so that the intake cannot make up
for the bubbles, 10 to 20% source gaps gave latencies of 357 to 361 cycles
(``make gap-probe-w4-bad``). With it the worst is 352 (``make gap-probe-w4``).

Cycle budget at W = 4
~~~~~~~~~~~~~~~~~~~~~

A lane needs 1,024/4 + 128 = 384 cycles a sample (256 update and 128
estimator cycles), so four lanes take one block per 96 cycles, and the
intake takes a block's first beat at least 96 cycles after the previous
one's. The latency of a good block at full rate, counted as in the W = 8
table:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - beat 0 accepted to the first sample word in the lane's input buffer
     - 7 (9 for lane 3)
   * - input buffer to first word taken
     - 1
   * - first word taken to last estimator read (255 more updates, one cycle for the last word's pairs, 128 reads)
     - 384
   * - bank pipeline, estimator stages, class, tag FIFO, queue and output buffer
     - 22
   * - total from beat 0
     - 414 (416)
   * - less 63 cycles from beat 0 to beat 63
     - 351 (353)

The limit is 1,024/W + 100 = 356 cycles, which leaves the 35-cycle pipeline
budget of W = 8: lanes 0 to 2 keep 5 cycles in hand and lane 3 keeps 3. The
probe bench gives these figures for every block of three rounds at full rate
(``make budget-probe-w4``), and the testbench's workload reports 96.00
cycles a block and 353 cycles of latency.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit ``abd58cd``: released rtl/ with
revision 2's RTL patch and the derivative's (w4/rtl.patch as of that
commit). Its first full pass, a whole sign-off of both levels from that RTL,
passed (runs/w4-first-pass.rst), and so did release 1.3's run
(runs/release-1.3.rst). The outline at the freeze, which the locked
sign-off limits of both levels hold as their largest die area (10,437 and
109,520 um2):

.. list-table::
   :header-rows: 1

   * - level
     - width x height (um)
     - die area (um2)
     - utilization
   * - lane_w4
     - 124.686 x 83.7
     - 10,436
     - 62% from the first synthesis, 65.8% in the first pass's final layout
   * - prescreen_w4
     - 370 x 296, notch 148 x 133.2 from (222, 162.8)
     - 109,520 (bounding box), 89,806 (the L)
     - 48.9% in the first pass's final layout

Repeat count and class rule at W = 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample has 1,024/W words of W windows each, and word 0 never counts, so R
is at most 1,024 - W: 1,020 at W = 4 against 1,016 at W = 8. A window that
loses a bank conflict inside its word is neither counted nor stored, and with
four presence banks of 512 bits the counts of random and of repeated content
differ from W = 8. A block of one repeated 4-byte value whose four windows
hash to four banks reaches the bound.

Revision 2's bypass-all setting of rep_fast >= 1,017 therefore fails at
W = 4: that block gets R = 1,020 and fast LZ. The setting that bypasses every
good block at every W is h0_bypass = 0 with rep_fast at its maximum of
2,047. Firmware reads ID[7:0] for anything that depends on W.

The reach of the class rule, measured with the model at W = 4 by the
testbench's ``reach`` run (seed 1):

.. list-table::
   :header-rows: 1

   * - samples
     - blocks
     - R
     - h0
     - h1
   * - random
     - 48
     - 90 to 120
     - 125 to 126
     - 11 to 13
   * - structured (text, records, walks, low-entropy and repeated units), with the bound's block
     - 481
     - 53 to 1,020
     - 0 to 127
     - 0 to 32

Random data alone would never show the bound, so the bound's block is added
by construction.

Memories at W = 4
~~~~~~~~~~~~~~~~~

Each lane holds 4 fakeregfile_64x64 byte banks and 4 fakeregfile_128x64 pair
banks. The top keeps its 4 fakeram7_64x256 sample buffers, two samples deep,
and its fakeram7_64x28 reorder queue: 37 macros in all. The reorder queue's
64 slots and the tag FIFOs' 4 entries cover the longer latency, because a
lane takes one block in 384 cycles and holds at most two in flight.

Sizes at W = 4
~~~~~~~~~~~~~~

The plan estimated about 25,000 instances a lane and 25,000 at the top. The
first synthesis of the patched RTL gives 25,173 cells a lane and 18,613 at
the top (the top's four holding words among them). W is fixed at 4, so
neither level is padded or cut to meet an estimate. Counted by
``scripts/cell_counts.py`` from the first full pass's final DEFs:

.. list-table::
   :header-rows: 1

   * - cells
     - lane_w4
     - prescreen_w4
     - hierarchy (4 lanes and the top)
   * - synthesized (sign-off's size check)
     - 25,173
     - 18,613
     - 119,305
   * - placed logic, with scan, tree, repair and spare cells
     - 28,306
     - 33,077
     - 146,301
   * - taps
     - 2,184
     - 8,367
     - 17,103
   * - fill and decap
     - 29,543
     - 125,771
     - 243,943
   * - macros
     - 8
     - 9 (4 lanes, 5 memories)
     - 37 memories
   * - all placed instances
     - 60,041
     - 167,224
     - 407,388

Lane floorplan at W = 4
~~~~~~~~~~~~~~~~~~~~~~~

The lane keeps the W = 8 arrangement with four bank columns: pair banks in a
row along the north edge, byte banks along the south edge, each at the east
end of its column with its pins facing west into the gap that holds its
pipeline, and the presence banks, exchange and estimator in the middle band.
Its 108 signal pins stand on the west short edge, over the middle band and
the pipeline gap west of the first column. Signals use M2 to M6 and the
supply pins are M6 straps, with twelve M5 strap pairs a column (2.6 um
apart). The size comes from the first synthesis at 62% utilization:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - synthesized area less the banks' Liberty area (5,878.7 - 2,018.0)
     - 3,860.7
   * - scan flops, 0.0729 um2 more for each of 6,917 flops
     - 504.3
   * - bank LEF area, 4 x 8.36 x 28 and 4 x 8.36 x 33.6
     - 2,059.9
   * - total to place
     - 6,424.9
   * - core at 62%
     - 10,363

At 1.5:1 this is 2,309 sites by 308 rows (124.686 x 83.16 um), and one spare
row at the north and south edges keeps the strap ends inside the die: the
lane is 124.686 x 83.7 um (10,436 um2). Each bank column is 31.2 um wide,
which leaves a 22.8 um pipeline gap west of each bank, and the middle band
between the bank rows is 19.5 um high. The placed layout reads 64%
utilization and the final one 65.8% (sign-off's placement figure), after
scan, the tree, repair and spare cells.

Top floorplan at W = 4
~~~~~~~~~~~~~~~~~~~~~~

The top keeps release 1.0's topology: sample buffers and feeds in the strip
behind the intake, lanes 0 to 2 stacked east of the strip, lane 3 in the arm
under the notch, the reorder queue under the verdict pins. The outline
follows from the lane:

* height: 10 + 3 x 83.7 + 2 x 12 + 10 = 295.1 um for three lanes, two
  channels of 12 um and margins of 10 um, rounded up to 296 so that the
  width and the notch fall on 0.1 um;
* width: 1.25 x 296 = 370 um;
* notch: 40% x 45% = 148 x 133.2 um, from x = 222 and y = 162.8;
* strip: lanes 0 and 1 end 10 um short of the notch, which leaves 222 - 10 -
  124.686 = 87.3 um west of the stack;
* lane 3: 12 um east of lane 2, from x = 223.9 to 348.6 and up to y = 94.2,
  68 um under the notch.

The L's bounding box is 370 x 296 um (109,520 um2), 59% of release 1.0's.
Two stacked sample buffers (97.6 um with their 4 um pitch) are taller than a
lane, so the stack of buffers 2 and 3 reaches north into the channel between
lanes 1 and 2, where lane 3's feed leaves anyway, and buffer 1 is raised to
clear it. The reorder queue is lowered under the notch until a pair of M8
supply straps crosses it, because at 8 um under the notch its VSS reached M8
through the edge of one strap alone. Intake pins are on the west edge, the
verdict pins on the notch's south inner edge, AHB-Lite and scan on the south
edge. Signals use M2 to M7, and M8 and M9 carry power, as in release 1.0.
