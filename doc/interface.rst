Interface
=========

This note gives what is seen at the ports and registers of ``prescreen`` and of
its hardened ``lane``. It is complete enough to verify the design from: the
reference model in ``model/`` and the testbench in ``tb/`` follow it.

All numbers are for W = 8 sample bytes a lane cycle, the built value. W = 4 is
the only other legal value (W must divide 64 and 1,024/W must be whole).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.4 GHz functional, 100 MHz scan shift
   * - rst_core_n
     - in
     - 1
     - clk_core
     - core reset, active low, synchronous to clk_core
   * - clk_fabric
     - in
     - 1
     -
     - register clock, 800 MHz, asynchronous to clk_core
   * - rst_fabric_n
     - in
     - 1
     - clk_fabric
     - register reset, active low, synchronous to clk_fabric
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - intake beat valid
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - intake beat accepted when high with tvalid; from a flop
   * - s_axis_tdata
     - in
     - 512
     - clk_core
     - beat data, byte i in bits 8i+7 to 8i
   * - s_axis_tuser
     - in
     - 12
     - clk_core
     - block tag; read on the block's first beat only
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - last beat of a block
   * - m_verdict_valid
     - out
     - 1
     - clk_core
     - verdict valid; from a flop
   * - m_verdict_ready
     - in
     - 1
     - clk_core
     - consumer takes the verdict when high with valid
   * - m_verdict_data
     - out
     - 28
     - clk_core
     - verdict, format below; from a flop
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - clk_fabric
     - AHB-Lite subordinate inputs
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     -
     - clk_fabric
     - AHB-Lite subordinate outputs; from flops
   * - irq
     - out
     - 1
     - clk_fabric
     - interrupt, active high level; from a flop
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable
   * - test_mode
     - in
     - 1
     - both
     - opens every clock gate and bypasses the reset synchronizers
   * - scan_in[39:0], scan_out[39:0]
     - in, out
     - 40
     - both
     - chains 0 to 31 are the lanes' (lane k owns 8k to 8k+7), 32 to 38 the top's clk_core chains, 39 its clk_fabric chain

Scan outputs are driven low in the RTL. Chains are stitched into the netlist
after the floorplan, so a functional simulation of the RTL sees zeros there.

Intake stream
-------------

A block is up to 64 beats of 64 bytes, closed by a beat with s_axis_tlast high.
The tag is taken from s_axis_tuser on the block's first beat. After a core reset,
the first beat accepted starts a block.

* A block whose tlast arrives on beat 63 (counting from 0) is good.
* A block whose tlast arrives on beat 0 to 62 is short. It ends with that beat.
* A block with no tlast by beat 63 is long. It is cut after beat 63, and every
  later beat up to and including the one with tlast is accepted and dropped.

Short and long blocks are framing errors. They get class 3, with h0 and h1 zero,
and are counted in STAT_FRAMING.

The first beats of two successive blocks are at least 64 cycles apart, so a
lane gets a block at most once in 256 cycles. After a short block,
s_axis_tready is low until 64 cycles have passed since its first beat was
accepted. s_axis_tready is also low while:

* rst_core_n is low, and after it until the lanes have cleared their banks
  (128 cycles) and the core holds a threshold set sent after the last reset of
  either domain;
* rst_fabric_n is low (seen through the reset synchronizer), and until the
  threshold set sent after it has arrived;
* a new block would start and all 64 reorder queue slots are reserved (a slot
  is reserved at a block's first beat and freed when its verdict is read from
  the queue);
* a new block would start and its lane cannot take it yet;
* the intake register holds a beat that cannot move on, which happens only in
  the cases above.

Each of these holds tready low before a block's first beat, so it is never
lowered in the middle of a good block for any reason but a reset.

Outside these cases, s_axis_tready is high, and the intake takes one beat a
cycle without limit.

Verdict stream
--------------

One verdict is returned for every block accepted since the last core reset,
in the order of the blocks' first beats, over valid and ready. Valid stays high
and data stays stable until the consumer takes the verdict. m_verdict_ready may
change at any cycle, and a verdict is taken exactly when valid and ready are
both high at a clock edge.

.. list-table:: Verdict format (m_verdict_data)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 27:26
     - class
     - 0 bypass, 1 fast LZ, 2 strong LZ, 3 framing error
   * - 25:19
     - h0
     - order-0 entropy in 1/16 bit per byte, 0 to 127; 0 for class 3
   * - 18:12
     - h1
     - order-1 entropy in 1/16 bit per byte, 0 to 127; 0 for class 3
   * - 11:0
     - tag
     - s_axis_tuser of the block's first beat

Latency: without contention (the consumer ready from the block's first beat,
and no earlier verdict waiting in the queue) a good block's verdict is valid at
most 1,024/W + 100 cycles after the clock edge that accepted its last beat.
That is 228 cycles at W = 8 and 356 cycles at W = 4 (release 1.3). Gaps in
the intake stream, a slowly arriving short block's among them, are not
contention. A framing error's verdict is written to the reorder queue when
the error is seen, and leaves in order. At full intake rate and with the
consumer always ready, verdicts leave at one per 64 cycles on average, and one
per 96 cycles in release 1.3, whose intake holds s_axis_tready low so that a
block's first beat is taken at least 96 cycles after the previous one's.

Verdicts of blocks that were accepted before a core reset are lost. The first
block after the reset gets the first verdict after it.

Verdict computation
-------------------

This is what the reference model computes for a good block, bit for bit.

Sample
  The sample is beats 0, 4, 8, ..., 60 of the block: 1,024 bytes. Sample byte
  n is byte (n mod 64) of beat 4 * (n div 64).

Successor
  succ(n) = n + 1, except where n + 1 is a multiple of 64, where
  succ(n) = n - 63. Pairs and windows wrap within their 64-byte beat.

Byte histogram
  c0[v] counts the sample bytes of value v (256 bins).

Pair histogram
  The pair at n is (x, y) = (byte n, byte succ(n)). Its bin is
  hash9(x, y) = {x, 0} XOR {0, y[4:0], y[7:5]}, a 9-bit value (512 bins),
  and c1[bin] counts the pairs.

Repeat count
  The window at n is the bytes at n, succ(n), succ(succ(n)) and
  succ(succ(succ(n))), called b0 to b3. Its 12-bit hash is
  h = {b0, 0000} XOR {00, b1, 00} XOR {0000, b2} XOR {b3[3:0], b3}.
  Its bank is h[11:9] (h[11:10] at W = 4) and its bit is h[8:0].
  Windows are taken a lane word at a time: word j holds positions W*j to
  W*j + W - 1. Within a word, where several windows share a bank, only the
  one at the lowest position is looked up; the others are neither counted nor
  stored. A window that is looked up is a repeat if its bit is already set,
  and then its bit is set. Every bit is clear before word 0 is looked up, so
  word 0 gives no repeat. The repeat count R is the number of repeats (0 to
  1,016).

c log c
  For a count c of 1 or more, e is the position of its leading one and m the
  six bits that follow it (c shifted so that the leading one is bit 6, then
  bits 5 to 0; bits below are dropped and missing ones are zero).
  L(c) = 4096 * e + T[m], where T[m] = round(4096 * log2(1 + m/64)).
  For c = 0 the term is 0, otherwise it is c * L(c).

Sums
  S0 is the sum of c0[v] * L(c0[v]) over the 256 byte bins, S1 the same over
  the 512 pair bins. Both are below 2^26.

Entropy
  h0 = min(127, 160 - (S0 >> 18)).
  h1 = max(0, min(127, (S0 - S1) >>> 18)), where the difference is signed
  and >>> rounds towards minus infinity. Hash collisions can make S1 larger
  than S0, which gives a negative difference and h1 = 0.

Class
  With the threshold set (h0_bypass, h1_strong, rep_fast) that the block's
  lane captured at the start of its sample:

  #. h0 >= h0_bypass gives class 0, bypass;
  #. otherwise R >= rep_fast gives class 1, fast LZ;
  #. otherwise h1 < h1_strong gives class 2, strong LZ;
  #. otherwise class 1, fast LZ.

Class, revision 2
  Revision 2 of the 1.5 GHz grade (release 1.2) takes the repeat test first:

  #. R >= rep_fast gives class 1, fast LZ;
  #. otherwise h0 >= h0_bypass gives class 0, bypass;
  #. otherwise h1 < h1_strong gives class 2, strong LZ;
  #. otherwise class 1, fast LZ.

  Class bit 1 is revision 1's, and bit 0 is revision 1's bit 0 OR
  (R >= rep_fast). A block counts in the statistics in its revision 2
  class. Release 1.0 and release 1.1 are revision 1.

Thresholds in revision 2
  h0_bypass = 0 bypasses only blocks whose R is below rep_fast, so bypassing
  every good block takes h0_bypass = 0 with rep_fast of 1,017 or more (R is
  at most 1,016). rep_fast = 0 bypasses no good block: every one gets class
  1. The widths and reset values of the thresholds are unchanged. No bit
  selects the rule: firmware reads ID.version and writes the thresholds that
  mean what it wants on the revision it finds.

Reach of revision 2
  With the reset thresholds (120, 80, 256), R rises above the 40 to 70 of
  random data only where content repeats at a distance within about 16
  bytes of a multiple of 256 bytes, since the sample keeps one beat in four
  and windows wrap within a beat. A block that holds a high-entropy unit of
  about 1.5 KB or more twice at such a distance (a 2 KB unit stored twice)
  moves from bypass to fast LZ; a copy at a distance off that grid stays
  bypassed, and smaller repeated units already give h0 below 120.

Release 1.3 (W = 4)
  The derivative computes revision 2's verdict with W = 4: word j holds
  positions 4j to 4j + 3, the bank is h[11:10], and R counts 0 to 1,020.
  R is at most 1,024 - W in general, because word 0 never counts. Revision
  2's bypass-all setting (h0_bypass = 0, rep_fast = 1,017) fails at W = 4:
  a block of one repeated 4-byte value whose windows fall in four banks gets
  R = 1,020 and class 1. The setting that bypasses every good block at every
  W is h0_bypass = 0 with rep_fast = 2,047, its maximum. Firmware reads
  ID[7:0] for anything that depends on W, as R's bound does. Random data
  gives R of 90 to 120 at W = 4 (40 to 70 at W = 8).

A lane captures the thresholds that the core holds in the cycle in which it
takes its sample's first word. A threshold write therefore applies to every
block whose sample starts after the new set reaches the core, and not to a
sample already started. A block whose sample starts within a few cycles of the
set's arrival may get either set, never a mix.

The T table
  0, 92, 182, 271, 358, 445, 530, 613, 696, 778, 858, 937, 1016, 1093, 1169,
  1244, 1319, 1392, 1465, 1536, 1607, 1677, 1746, 1814, 1882, 1949, 2015,
  2080, 2145, 2208, 2272, 2334, 2396, 2457, 2518, 2578, 2637, 2696, 2754,
  2812, 2869, 2926, 2982, 3037, 3092, 3146, 3200, 3254, 3307, 3359, 3412,
  3463, 3514, 3565, 3615, 3665, 3715, 3764, 3812, 3861, 3908, 3956, 4003,
  4050.

Registers
---------

AHB-Lite subordinate on clk_fabric, 12-bit address, 32-bit words. There are
no wait states: ahb_hreadyout is low only in the first cycle of an ERROR
response. A transfer is taken when ahb_hsel, ahb_htrans[1] and ahb_hready are
high. Only word transfers (ahb_hsize = 2) to word addresses are served.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50530108 (revision 1), 0x50530208 (revision 2), 0x50530204 (release 1.3)
     - [31:16] 0x5053, [15:8] version (1 in release 1.0 and 1.1, 2 in release 1.2 and 1.3), [7:0] W
   * - 0x004
     - THRESH
     - RW
     - 0x01005078
     - [6:0] h0_bypass (120), [14:8] h1_strong (80), [26:16] rep_fast (256)
   * - 0x008
     - STATUS
     - RO
     - 0x0
     - [0] core_active, [1] thresh_pending, [2] snap_busy
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0x0
     - [0] framing, [1] snap_done
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0
     - [0] framing, [1] snap_done
   * - 0x014
     - SNAP
     - WO
     -
     - writing 1 to bit 0 requests a statistics snapshot; reads 0
   * - 0x020
     - STAT_BYPASS
     - RO
     - 0x0
     - class 0 verdicts, at the last snapshot
   * - 0x024
     - STAT_FAST
     - RO
     - 0x0
     - class 1 verdicts, at the last snapshot
   * - 0x028
     - STAT_STRONG
     - RO
     - 0x0
     - class 2 verdicts, at the last snapshot
   * - 0x02C
     - STAT_FRAMING
     - RO
     - 0x0
     - class 3 verdicts, at the last snapshot
   * - 0x030
     - STAT_REPEATS
     - RO
     - 0x0
     - sum of R over the good blocks, at the last snapshot

Bits that no field names read 0, and writes to them are ignored. Other
addresses read 0, and writes to them are ignored, with an OKAY response.

ERROR responses
  A transfer of another size or to an address that is not a multiple of 4,
  and any write to SNAP while core_active is 0, get a two-cycle ERROR
  response and change nothing. The SNAP case is decided in the address phase,
  before the write data is known, so it does not depend on the data.

THRESH
  A write stores the set in the fabric domain and sets thresh_pending. The set
  is sent to the core by a four-phase handshake, and thresh_pending falls when
  the core has acknowledged it. A write while a set is in flight is held, and
  sent when the first has finished, so the core always ends with the last set
  written. After either reset ends, the fabric sends its whole set again.
  That resend does not set thresh_pending, and core_active shows its end.

STATUS.core_active
  1 when the core is out of reset, its lanes have cleared their banks, and the
  core holds the set sent after the last reset of either domain.

Statistics
  The core counts each verdict in its class counter when the consumer takes it
  (32 bits, wrapping), and adds each good block's R to the repeat sum when its
  verdict is written into the reorder queue, which can be earlier. A SNAP
  request makes the core copy all five counters in one cycle and send them to
  the fabric, which updates the STAT registers together and sets snap_done.
  snap_busy is 1 from the SNAP write until the STAT registers change. A SNAP
  request while one is busy, one right behind another on the bus included, is
  ignored. The core's counters are cleared only by a core reset; the STAT
  copies only by a fabric reset.

Interrupt
  IRQ_STATUS.framing is set when the core has counted a framing error. Events
  are carried by a four-phase handshake and may merge, so the bit says that
  one or more have happened. snap_done is set when a snapshot has landed.
  A set and a write-one-to-clear of the same bit in one cycle leave it set.
  irq is high while (IRQ_STATUS AND IRQ_ENABLE) is not zero, one cycle after.
  A framing error counted while the core sees rst_fabric_n low through its
  synchronizer, or still on its way to the fabric when it does, sets no bit.

Crossing delays
---------------

Each bound holds with both clocks running and no reset asserted on the way.
It counts from the edge named to the edge that ends the address phase of the
first read that returns the new value, or, for the core's own state and
s_axis_tready, to the edge that sets it. Every synchronizer is counted at
three cycles of its own clock, which covers a first stage that resolves late.
An RTL simulation sees at most two.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - at most, crossing idle
     - at most, behind the transfer before
   * - edge that ends a THRESH write's data phase
     - the core holds the set
     - 4 clk_core and 1 clk_fabric cycles
     - 12 clk_core and 7 clk_fabric cycles
   * - edge that ends a THRESH write's data phase
     - thresh_pending reads 0
     - 4 clk_core and 5 clk_fabric cycles
     - 12 clk_core and 11 clk_fabric cycles
   * - edge that ends a SNAP write's data phase
     - snap_busy reads 0
     - 5 clk_core and 5 clk_fabric cycles
     - 8 clk_core and 9 clk_fabric cycles
   * - edge at which the consumer takes a class 3 verdict
     - IRQ_STATUS.framing reads 1
     - 3 clk_core and 4 clk_fabric cycles
     - 10 clk_core and 12 clk_fabric cycles
   * - first clk_core edge that sees rst_core_n high
     - s_axis_tready high
     - 134 clk_core cycles, or 6 clk_core and 4 clk_fabric cycles if longer
     -
   * - first clk_core edge that sees rst_core_n high
     - core_active reads 1
     - 133 clk_core and 4 clk_fabric cycles, or 5 clk_core and 9 clk_fabric cycles if longer
     -
   * - first clk_fabric edge that sees rst_fabric_n high
     - s_axis_tready high
     - 9 clk_core and 4 clk_fabric cycles
     -
   * - first clk_fabric edge that sees rst_fabric_n high
     - core_active reads 1
     - 8 clk_core and 9 clk_fabric cycles
     -

The last column applies when the crossing has not yet returned to idle from
the transfer before: a THRESH write that waits for a set in flight, a SNAP
write that follows the previous snapshot's landing, and a framing verdict
taken while the previous event is still in the crossing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - sample buffer port
     - two sampler writes and one feed read in a four-cycle window
     - writes first; the feed read waits for the free cycle
   * - reorder queue port
     - result writes and head read
     - writes first; framing verdicts before lane results, then lanes in order 0 to 3; the order of writes is free, because each has its own slot
   * - histogram bank word
     - an update or clear read meets the two writes still in flight
     - the result is as if every update and clear were done one at a time in order
   * - STAT registers
     - AHB read and snapshot landing in one cycle
     - the read returns the old value; the five registers change together
   * - IRQ_STATUS bit
     - event and write-one-to-clear in one cycle
     - the bit stays set
   * - IRQ_STATUS bit
     - AHB read and an event at the edge that ends the read's address phase
     - the read returns the bit set
   * - thresholds
     - THRESH write while a sample runs
     - the sample keeps the set captured at its start
   * - THRESH
     - write while a set is in flight
     - the last value written is delivered after the current one

Resets
------

Each reset is asserted at any time, held low with both clocks running for its
minimum length, and released on an edge of its own clock. Each is a
synchronous reset in its own domain and is synchronized into the other one
through two flops.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - survives
     - ports during and after
   * - rst_core_n alone
     - 8 clk_core cycles and at least 3 clk_fabric cycles
     - every core register: intake, sampler, lanes, tag FIFOs, reorder queue state, output buffer, statistics counters; the lanes then clear their banks (128 cycles)
     - fabric registers, thresholds and STAT copies; SRAM contents (unread)
     - s_axis_tready and m_verdict_valid low; verdicts of accepted blocks lost; core_active 0, SNAP gets ERROR; a snapshot in flight lands or is lost, and snap_busy falls either way; thresholds resent after release
   * - rst_fabric_n alone
     - 4 clk_fabric cycles and at least 3 clk_core cycles
     - every fabric register (thresholds to reset values, STAT copies, IRQ state)
     - core counters, blocks in flight and their verdicts
     - AHB outputs idle (hreadyout 1, OKAY); s_axis_tready low from the synchronized reset until the reset set arrives in the core; blocks already accepted complete, each with the set that its lane captured at its sample's start
   * - both
     - both lengths
     - both lists
     - SRAM contents (unread)
     - as both rows

An AHB transfer in the first cycle after rst_fabric_n is released is taken.
A beat offered in the first cycle after rst_core_n is released is not taken,
because tready is low while the banks are cleared.

The three cycles of the other clock cover its two-flop synchronizer and one
clock of margin, so a reset is always seen by both ends of every crossing. At
the functional clocks the own count already covers the other clock. Both ends
of a crossing are held idle while either reset is active.

Lane ports
----------

The lane is clocked by clk_core only. Every input goes straight into a flop
and every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_core
     - in
     - 1
     - core clock
   * - rst_core_n
     - in
     - 1
     - synchronous reset from a top flop
   * - smp_valid
     - in
     - 1
     - a sample word is on smp_data
   * - smp_first
     - in
     - 1
     - the word is the first of a sample
   * - smp_data
     - in
     - 64 (8W)
     - sample bytes W*j to W*j + W - 1, byte b in bits 8b+7 to 8b
   * - smp_ready
     - out
     - 1
     - credit return: one pulse for each word taken from the lane's input buffer
   * - cfg_h0_bypass, cfg_h1_strong, cfg_rep_fast
     - in
     - 7, 7, 11
     - thresholds, captured at a sample's start
   * - res_valid
     - out
     - 1
     - one-cycle pulse with the result of a sample
   * - res_class, res_h0, res_h1, res_repeats
     - out
     - 2, 7, 7, 11
     - class (0 to 2), entropies and repeat count R
   * - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - in, in, in, out
     - 1, 1, 8, 8
     - scan; outputs low in the RTL

The input buffer holds 16 words. The feed starts with 16 credits after a
reset, sends a word only while it has a credit, and gets one back with each
smp_ready pulse, so the buffer never overflows whatever the schedule.
res_valid comes exactly once for every sample, in the order of the samples.
After a reset the lane clears its banks for 128 cycles, and then takes words.
