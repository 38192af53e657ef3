Release 1.3.2 run
=================

Release 1.3.2 changes the top's RTL at both W. The intake now holds a
block's first beat until the block's lane is free, so a lane that loses
cycles no longer makes every later block of that lane miss the latency
limit. It also carries release 1.3.1's views, pin contract and shift-mode
timing, whose own release run never finished. Every top was laid out again
from its RTL, release 1.0's top went through the kit update's ECO again and
the grade's top through revision 2's metal-only change again. The lanes'
RTL and layouts are unchanged.

Cause and fix
-------------

The intake spaced first beats from the previous block's first beat alone,
64 cycles apart (96 at W = 4). A lane that started or finished a sample late
kept the delay, because at full rate its schedule has no spare cycle (4 x 64
= 256 and 4 x 96 = 384 cycles a sample). Two legal streams made a lane late:

* A short block whose beats arrive slowly. The feed reads its padding only
  after tlast, so the lane waits for it between the first two words and the
  rest.
* At W = 4, a pause among a good block's sampled beats that still lets the
  block end inside its 96-cycle slot. The lane runs out of words and stalls.

Each feed now counts the cycles in which its lane holds no word and has none
to read, and raises lane_free after 116 cycles less twice its channel stages.
The intake keeps a one-hot pointer to the next block's lane and holds
s_axis_tready low before a first beat while that lane's lane_free is low. At
full rate the count ends in exactly the cycle of the lane's next first beat,
so nothing is held: one cycle more lost a cycle per four blocks in the
simulator, and one cycle less let a late lane start a cycle late.

Latency of the later blocks on the slowed lane, cycles after their last beat
(the simulator on the bench's own drivers, consumer always ready):

.. list-table::
   :header-rows: 1

   * - case
     - limit
     - before
     - after
   * - W = 8, short block of 2 beats 101 cycles apart, lane 0
     - 228
     - 278
     - 223
   * - W = 8, the same on lane 3
     - 228
     - 280
     - 225
   * - W = 4, the same short block, lane 0
     - 356
     - 430
     - 351
   * - W = 4, pause of 16, 24 and 32 cycles after beat 0, lane 0
     - 356
     - 355, 363 and 371
     - 351

The bench's new test ``slow_start`` sends both shapes on every lane, each
followed by eight blocks at full rate, and checks all 68 good blocks. It
failed on the RTL before the change at W = 8 (278 cycles) and W = 4 (430,
363 to 371) and passes after it (worst 225 of 228 and 353 of 356).
credit_gap and tests/top_credit_tb.sv now check latency and expect lane 0's
next block held by the gap less the 8 (W = 4: 16) cycles in which the lane
updates the short block's two words. Since the intake holds blocks for their
lane, feed 0 no longer runs short of credit in these streams, so top mutant
104 and the derivative's feed without credit pass them. ``make
top-credit-mutant`` and ``make w4-credit-mutant`` fail and are listed in
signoff/pending.

Layouts
-------

The top's outer pins were placed by the pin placer, which picks new places
for a new netlist. Release 1.0's top and the grade now place them from the
pin contract (``flow/prescreen/outer_pins.tcl``, written by
scripts/pin_places.py from doc/pins/prescreen.csv), and the derivative's top
from its own table, so the new layouts keep the published pins.

Revision 2's change list and base digest were written again from the grade's
new top (``eco/rev2/plan.py``, ``make rev2-base-digests``): the same three
spares of group 4 and 11 connections, on the nets of the new netlist. The
round rerouted 5 nets and moved no cell. Release 1.0's ECO swapped 32 banned
instances in place (70 on the old layout).

Run
---

The build cache was empty at the start, so every level was built again. A
clean clone of ``af21db0`` with build/ linked to an empty folder under
/var/cache built the five lanes' layouts and views; the lanes' RTL,
constraints and flow files did not change after that commit. The clone was
then fast-forwarded to ``5b7d945`` and built the five tops, release 1.0's
ECO and revision 2's change. The tops' record figures were renewed from that
build (``850160d``, size, placement, timing and routing groups). The run
then signed off, one configuration at a time under ``--release``, the five
lanes at ``9ec6429`` (64 minutes) and the five tops at ``850160d`` (21 to
27 minutes each). After ``9ec6429`` the files that sign-off reads for a
lane changed only in rows that name no lane (signoff/pending and
runs/signoff.csv), and after ``850160d`` only documents changed. The own checks and the hand-off followed in the same clone.

This is not the single ``make -j2 signoff SIGNOFF_FLAGS=--release`` of
earlier releases: the stages ran as separate commands in one clone, in the
order that command takes.

Result
------

All ten configurations gave SIGNOFF PASS under the release bars, each with
its record check passing::

  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_1500_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS prescreen: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS prescreen_1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS prescreen_1500_rev2: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS prescreen_w4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's figures, worst slack in ps in functional mode unless named,
before (release 1.3's run) and after (this run); the lanes' layouts are
release 1.3's, so their figures repeat:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS
     - hold FF
     - shift setup SS
     - drop
     - latency, cycles a block
   * - lane
     - +36.1
     - +12.1
     - +2,479.2
     - 0.85%
     - 225, 64.00
   * - lane_eco
     - +21.4
     - +12.2
     - +2,455.5
     - 0.85%
     - 225, 64.00
   * - lane_1500
     - +31.2
     - +12.7
     - +2,801.5
     - 0.91%
     - 225, 64.00
   * - lane_1500_rev2
     - +32.4
     - +12.7
     - +2,801.4
     - 0.91%
     - 225, 64.00
   * - lane_w4
     - +37.5
     - +10.9
     - +3,043.7
     - 0.90%
     - 353, 96.00
   * - prescreen
     - +53.6 to +60.3
     - +17.3 to +17.2
     - +2,530.7
     - 1.29%
     - 225, 64.00
   * - prescreen_eco
     - +32.9 to +47.1
     - +17.8 to +17.4
     - +2,437.0
     - 1.29%
     - 225, 64.00
   * - prescreen_1500
     - +29.6 to +11.2
     - +17.3 to +17.4
     - +4,075.7
     - 1.38%
     - 225, 64.00
   * - prescreen_1500_rev2
     - +29.5 to +11.2
     - +17.3 to +17.4
     - +4,073.1
     - 1.38%
     - 225, 64.00
   * - prescreen_w4
     - +55.8 to +29.8
     - +17.8 to +17.4
     - +4,894.4
     - 0.93%
     - 353, 96.00

The grade's top, and revision 2's on it, now closes setup on the path from
rst_core_n through its buffer tree to a reorder queue valid bit
(``u_reorder.slot_valid[34]``), whose port budget takes 45% of the 666 ps
period. The old layout had 29.6 ps there. Sign-off passes, but the margin is
below the 30 ps that the design review asked of release 1.0 before the kit
update, and we list it as open. The derivative's top now closes at
+29.8 ps on an intake port path (s_axis_tdata[462] to its beat register),
26 ps less than before. The tops' mutants are 29 of 30 (control 18 of 20, 19 of 20 at W = 4),
with top mutant 104 among the survivors again, and coverage stays at 100%
of lines and branches. The global route of release 1.0's new top leaves 2
edges over the router's derated capacity, the grade's none and the
derivative's 11, all with free tracks; detailed routing clears them, and
sign-off's routing checks pass. The router reports its 60 markers at the
notch on every top, as before.

Own checks and hand-off
-----------------------

``make checks checks-eco checks-rev2 checks-w4 eco-table-check eco-test
eco-test-signoff`` passed in the same clone at ``43d0e7c`` (16.6 minutes):
scan shift, SLVT share (release 1.0's top 9.5% before the ECO and 9.4%
after, the grade's 7.7%), banned cells, flat timing, equivalence and the
four-state reset check, each bad-input case failing as it must. Flat timing
of release 1.0's pair after the ECO gives +47.7 ps of setup at the slow
corner and +12.2 ps of hold at the fast corner in functional mode, and
+2,392.5 ps of shift setup.

The first ``make -j4 handoff handoff-test`` stopped in the grade's and
revision 2's hand-off tests. Their bad input, a copy of the top's Liberty
with ahb_hrdata[3]'s clock-to-output made 100 ps faster, was not read as
faster: the spoiling script also took 100 off the number of the timing
group's template, and the new views name that template template_151, so
the copy pointed at template_51. The script now leaves the group's own line
alone (``d940774``). The second run passed in 82 s for all four hand-offs:

* The top's views in every hand-off read back with no problem (732 pins,
  331 obstructions, 268 in the derivative).
* Every LEF and DEF matches its pin table: the tops now place their outer
  pins from the tables, and the notch pins from the floorplan as before.
* The top's Liberty against the layout, largest view above the layout:
  release 1.0 +28.0, +20.1 and +16.1 ps (slow, typical, fast), the grade
  and revision 2 +26.2, +18.8 and +14.8 ps, the derivative +21.1, +15.6 and
  +12.6 ps; the check allows 30 ps.
* Release 1.0's hand-off reads the top at +47.7 ps of setup and +43.0 ps of
  hold (slow corner), the lane at +20.2 and +34.7 ps.

The finish step of the stock flow merges each top's GDS again whenever make
visits it, and the own checks and the hand-off did so. Every DEF and netlist
kept its checksum through both. The GDS files changed in their bytes: two
successive merges of each top give the same records apart from the time
stamps in BGNLIB and BGNSTR (a scratch comparison of the record streams),
so the GDS that sign-off judged and the delivered one differ only there.

Landing checks
--------------

``make ci`` (``.ci/run``) on a clean clone of ``6597aa0`` with an empty HOME,
beside the own checks and the hand-off of this run for its first 20
minutes: 51 passed, 0 failed and 6 listed in 33 minutes. The listed steps
are the router's 60 markers at the notch of the four tops, which this run
reproduced on every new top layout (30 end-of-line spacing and 30 shorts,
56 on m_verdict_data and 2 each on m_verdict_valid and m_verdict_ready),
and ``top-credit-mutant`` and ``w4-credit-mutant`` above. The commits after
``6597aa0`` change documents and the hand-off test script, which the second
hand-off run used.

Not run
-------

* The single ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean
  clone of one commit; the stages above ran as separate commands.
* The timing session on sign-off's SPEF that explained the hand-off's
  read-back against sign-off on release 1.3's layout.
* Extra DRC draws (``--seed``) on the new tops; each sign-off's deck ran
  its default 383 of 1,911 windows.
* The own shift-mode sessions of release 1.3.1 (scripts/shift_figures.tcl);
  the shift figures above are sign-off's.
