Release 1.3.1 run
=================

Release 1.3.1 changes no layout, RTL or locked file. It adds the top's
abstract and Liberty views to every hand-off, makes committed pin tables the
pin contract, and times scan_en in shift mode. The release run is ``make -j2
signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit ``f208c63``,
with build/ a link to an empty folder under /var/cache, followed by ``make
-j4 handoff handoff-test`` in the same clone. It rebuilds every level of
both grades and of the W = 4 derivative from the RTL, runs release 1.0's ECO
and revision 2's change, signs off the ten configurations one at a time,
runs the own checks of the five pairs, the replacement table check and the
seeded ECO test, and then builds and checks the four hand-offs.

A first start of the run, from commit ``4129ffa``, stopped after the lane's
sign-off: its record check found 58,743 timed endpoints and 3 exceptions
where runs/signoff.csv held 47,950 and 4, because the shift mode now times
the SE pins and no longer holds scan_en. We renewed the timing figures of
all ten configurations with sign-off's timing group and ``--record`` on the
development build (commit ``88edc0a``; only the endpoint and exception
counts moved) and started the run again from a new clone.

Result
------

The run started at 04:45 from a clean clone of ``f208c63``. By 07:25 the
five lanes had given SIGNOFF PASS under the release bars, each with its
record check passing on the renewed figures::

  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_1500_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At 07:48 the first top failed one check::

  FAIL  crossings    9 of 10 items passed, 413 s
          fail unlisted/shift: 395 crossings with no [[crossing]] entry: rst_core_n (asynchronous)
          to u_sync_core_reset.sync_meta (clk_fabric), rst_fabric_n (asynchronous) to
          u_sync_fabric_reset.sync_meta (clk_core).
  SIGNOFF FAIL prescreen (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults

While shift mode held scan_en at 1, every scan flop took its scan input and
no reset reached a flop's data input in that mode. With scan_en free, the
capture paths exist, and test_mode's bypass of the reset synchronizers
carries each reset straight to the other domain's flops. The reset entries
of the top configurations are for func only. We had run sign-off's timing
group on the development build before the release run, but not the
crossings check, which is where the change showed.

We stopped the run and listed the crossing for shift mode in all five top
configurations (scheme other, shift mode only, with the reason that the
tester holds both resets steady through shift and capture; commit
``a92f1c3``). Sign-off's crossings check alone then passed on the five tops
of the development build (11 of 11 items in about 70 s each), printing
rst_core_n as listed and not verified. The own flat timing of release 1.0's
pair after the ECO also passed on the development build in both modes
(shift setup +3,428.8 ps at the slow corner, from scan_en to an SE pin in
lane 0).

A whole sign-off of prescreen_eco, the hand-off top, under the release bars
on the development build at ``a92f1c3`` (``signoff run
signoff/prescreen_eco.toml --release -j 14``, 08:38 to 09:06) then passed::

  PASS  record       17 of 17 items passed, 0 s
  figures: ... period_ns=0.714 setup_slack_ns=0.032896 hold_slack_ns=0.017813 timed_endpoints=26983
  exceptions=9 excepted_endpoints=11127 max_delays_ns=40.317
  SIGNOFF PASS prescreen_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its shift-mode slack is +3,457.7 ps of setup at SS (release 1.3's run:
+6,548.7 ps with scan_en held) and +17.8 ps of hold at FF (unchanged), and
every functional figure equals release 1.3's. This is no release run: the
layouts are the development build's, which release 1.3's run built.

The release run has to be repeated from a clean clone of ``a92f1c3`` or
later. Here it takes about five hours, more than was left in this working
session, so release 1.3.1 is not yet signed off.

Shift mode with scan_en timed
-----------------------------

Until this release both sign-off modes held scan_en by case analysis (0 in
func, 1 in shift), so no check timed its setup. Shift mode now holds only
test_mode, and scan_en keeps the shift budget outside (30% of 10 ns at the
top, 60% at the lane). We timed every level before and after the change in
scratch sessions of ``scripts/shift_figures.tcl`` on release 1.3's final
layouts with sign-off's parasitics from release 1.3's run: before with the
constraints of commit ``3f1331f``, after with those of ``64279c1``. The
session sorts the scan flops' checks by pin (SE, SI, D) and reports the
worst over every cell input. Figures are worst slack in ps at shift (10 ns);
the lane's SE row and the top's SE row are the paths from the scan_en port.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS, before / after
     - SE pins setup SS, after
     - SE pins hold FF, after
     - capture (D) setup SS
     - hold FF, before and after
   * - lane
     - 3,751.4 / 2,480.3
     - 2,480.3
     - 27.9
     - 3,751.4
     - 12.1
   * - lane_eco
     - 3,739.6 / 2,459.5
     - 2,459.5
     - 29.4
     - 3,739.6
     - 12.2
   * - lane_1500
     - 3,765.3 / 2,802.0
     - 2,802.0
     - 48.1
     - 3,767.9
     - 12.7
   * - lane_1500_rev2
     - 3,751.5 / 2,800.6
     - 2,800.6
     - 48.0
     - 3,768.1
     - 12.7
   * - lane_w4
     - 3,766.6 / 3,044.4
     - 3,044.4
     - 46.8
     - 3,774.4
     - 10.9
   * - prescreen
     - 6,553.7 / 3,533.6
     - 4,847.6
     - 44.9
     - 6,553.7
     - 17.3
   * - prescreen_eco
     - 6,548.7 / 3,457.6
     - 4,795.0
     - 44.2
     - 6,548.7
     - 17.8
   * - prescreen_1500
     - 6,553.2 / 3,590.4
     - 4,679.9
     - 42.2
     - 6,553.2
     - 17.3
   * - prescreen_1500_rev2
     - 6,553.2 / 3,587.8
     - 4,679.9
     - 42.2
     - 6,553.2
     - 17.3
   * - prescreen_w4
     - 6,554.6 / 4,771.5
     - 5,188.2
     - 60.6
     - 6,554.6
     - 17.8

Before the change no path ended on an SE pin. After it, the lane's worst
shift path ends on a scan flop's SE pin, and the top's on a lane's scan_en
pin, timed through the lane's view (u_lane0/scan_en on prescreen_eco,
3,457.6 ps). Capture paths and hold did not move. The timer already timed
the D pins in shift, since holding SE does not disable the D arc, and the
flow leaves scan_en free, so hold on the SE pins was repaired in every
layout. These sessions read the kit's Liberty where sign-off reads its own
copies, and their hold at the slow corner differs from sign-off's by up to
4 ps, so the table serves to compare before with after. Sign-off's own
shift figures from the release run follow.

Views of the top and the pin contract
-------------------------------------

``make handoff`` now writes the top's abstract (``prescreen.lef``) and its
Liberty views at three corners in each of the four hand-offs, and holds
every delivered LEF and DEF to the committed pin tables in doc/pins/. The
checks and their bad inputs are listed in the integration notes (Hand-off
views). On the development build of release 1.3's layouts, ``make -j4
handoff handoff-test`` at commit ``89a49e5`` passed for all four hand-offs
in 116 seconds:

.. list-table::
   :header-rows: 1

   * - hand-off
     - top abstract
     - top Liberty, arcs
     - top Liberty, largest port difference (view above layout), slow / typical / fast
     - pin contract
   * - release 1.0
     - 732 pins, 331 obstructions read back
     - 730 ports, 1,456 arcs at each corner
     - +22.4 / +15.0 / +11.9 ps
     - lane LEF and DEF 140 pins, top LEF and DEF 730 pins, 0 differ
   * - 1.5 GHz grade
     - as release 1.0
     - as release 1.0
     - +28.0 / +19.4 / +15.3 ps
     - as release 1.0, against release 1.0's tables
   * - revision 2
     - as release 1.0
     - as release 1.0
     - +28.0 / +19.5 / +15.4 ps
     - as release 1.0, against release 1.0's tables
   * - W = 4 derivative
     - 732 pins, 268 obstructions read back
     - 730 ports, 1,456 arcs at each corner
     - +22.6 / +17.1 / +13.6 ps
     - lane 108 pins, top 730 pins, 0 differ

Every new check failed on its bad input in ``make handoff-test`` with its
own message. The read-back tolerance of 30 ps is half the early-to-late
spread of the reference register's clock arrival at the slow corner, which
the wrapper cannot fold in both ways. It is a reading of the figures, not a
traced cause, and on the grade it hides 8 ps of port setup (integration
notes, Liberty views).

The pin tables were written once by ``make pin-tables`` (scripts/pin_table.py)
from the final DEFs of release 1.0 after the ECO and of the derivative, in
the development build of release 1.3's layouts. The grade's and revision 2's
lane and top DEFs and the grade's and revision 2's lane LEFs match release
1.0's tables at 1 nm (0 moved, 0 missing, 0 extra), so they keep release
1.0's tables. Only the verdict pins were placed by the floorplan scripts pin
by pin. Every other order within its stretch of edge, the 512 intake bits
and every lane pin among them, is the pin placer's, and the tables now fix
it as the contract.

DRC draws on prescreen_eco
--------------------------

Sign-off's drc check runs the deck on a sample of the die's windows of
10 um: 383 of the top's 1,911 (36 or a fifth, whichever is more). The
router's 60 markers lie between the 30 verdict pins and the notch, on the
notch's south inner edge (x 301.5 to 357.2 um at y 212.3 um), and the
pending rows lean on the deck passing there. We ran the drc check on
prescreen_eco with two further seeds, each with its own --out, on the
development build of the same layout (``signoff run
signoff/prescreen_eco.toml --only drc --seed N``), beside the release run
at low priority. Two more seeds were started and stopped, to leave the
cores to the release run, so three draws stand.

Sign-off's logs name no window's coordinates. ``scripts/drc_windows.py``
takes each window's place from the clip that the check streams out for it:
the clip keeps every shape that touches the window, long straps too, so the
extent of its small shapes (under 3 um) marks the window. A window counts
as along the notch's inner edges when that centre lies within 10 um of
either edge, inside the L.

.. list-table::
   :header-rows: 1

   * - draw
     - time
     - windows along the notch's edges (distinct places)
     - south inner edge, window centres x (um)
     - west inner edge, window centres y (um)
     - result
   * - release 1.3's run (no seed)
     - 2,388 s
     - 55 (32)
     - 301 to 481, with 301, 310, 320, 329, 344 and 349 over the verdict pins
     - 213 to 381
     - pass, 0 violations
   * - seed 1
     - 3,053 s
     - 54 (24)
     - 301 to 481, with 301, 310, 320 and 344 over the verdict pins
     - 233 to 381
     - pass, 0 violations
   * - seed 2
     - 3,456 s
     - 55 (28)
     - 310 to 481, with 310, 320, 339, 344 and 349 over the verdict pins
     - 243 to 381
     - pass, 0 violations

Each draw put about 55 of its 383 windows along the notch's edges, far more
than the edges' share of the die, and many of them at one place (four
windows of the first draw at x 369.4, y 211.0), so the sample is drawn
with weight near the outline. Between them the three draws checked the
verdict pins' stretch of the south edge from x 301 to 349 um and the west
edge from y 213 to 381 um, and the deck found no violation in any window.
Windows centred at x 349 um reach to about 354 um, so the last two verdict
pins (x 355.3 and 357.2 um) lie in no window of the three draws that we can
place.

Landing checks
--------------

``make ci`` ran twice on clean clones of ``f208c63`` with an empty HOME,
both beside the release run:

* At low priority while the DRC draws also ran (a load of about 25 on 15
  cores): 51 passed, 2 failed, 4 listed, in 73 minutes. proofs and
  proofs-w4 failed because the feed_ce and thresh_acked proofs of the
  mutant copies ran out of their time-out (240 and 270 seconds).
* At normal priority: 52 passed, 1 failed, 4 listed, in 55 minutes.
  proofs-w4 failed on the same time-out of the thresh_acked proof, which
  ``make proofs`` passed in the same run.

Both failures are time-outs, and a time-out is a failure. The proofs of
``make proofs`` and ``make proofs-w4`` run side by side in CI and repeat the
thresh_acked and feed_ce proofs, so under load they contend for the same
cores and run past their limits.

A third run, on a clean clone of ``a92f1c3`` with an empty HOME on an
otherwise quiet machine, gave 53 passed, 0 failed and 4 listed (the router
markers of the four tops) in 37 minutes 25 seconds. It builds and checks the
derivative's hand-off with the top's new views and pin tables. The proofs
stay load-sensitive, which is listed below.

Not run and weaknesses
----------------------

* No chip placement or routing has used the top's abstract, so pin access
  through the obstructions over the top's M4 and M5 pins is shown only for
  the lane.
* The top's Liberty read-back allows 30 ps, for a reason read from the
  figures and not traced.
* ``make handoff`` calls the stock flow's finish step, which merges the
  top's GDS again and so runs the ECO of release 1.0's top again after
  sign-off. Its inputs are unchanged.
* Two of four further DRC draws were run. Windows centred at x 349 um reach
  to about 354 um, so the last two verdict pins lie in no window we can
  place.
* The shift figures before and after are from our own sessions, whose hold
  at the slow corner reads up to 4 ps from sign-off's.
* The proofs in ``make ci`` run out of their time-outs when the machine is
  loaded, as two landing runs beside the release run showed.
* Of the five tops only prescreen_eco has passed a whole sign-off with the
  shift-mode change, on the development build; the other four have passed
  their timing and crossings groups there.
