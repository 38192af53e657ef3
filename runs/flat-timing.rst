Flat timing across the hierarchy
================================

The flat check times the routed top with the routed lane netlist in each of
its four places. Each level brings its own sign-off extraction, and every lane
copy reads the lane's SPEF under its instance path (``read_spef -path``).
Each mode is timed at each corner in sessions of its own, as sign-off does:
first the top with the lanes' timing views, which writes the constraints as
they resolve there, then the flat netlist against those constraints. The
port budgets therefore count from the same register as in the top's own
timing with the lane as a block.

Intake hold at the fast corner
------------------------------

The release run's flat check (ECO'd pair, runs/release-1.0.rst) read
+5.9 ps of hold at the fast corner on ``s_axis_tdata[285] ->
u_intake.beat_data[285]``, where the top's own sign-off reads +17.8 ps. The
frozen pair read +7.0 ps on the same path. The path runs from an intake port
through the input buffer, one AO32 and three hold buffers into a top flop,
with no lane on it.

Cause. The input delay counts from the mean clock arrival at the registers
(``at_mean_arrival`` in the constraints). In the top's own timing the lanes
are blocks and only the top's 4,477 registers count. In the flat view the
lanes' 43,236 registers join them, and their mean arrival at the fast corner
is 10 ps earlier (286.6 ps against 296.7 ps). The register chosen as the
reference moved from ``u_intake.beat_data[105]`` (early arrival 283.2 ps) to
``u_lane2/g_pair_bank[4].u_pipe.est_word[50]`` (267.6 ps), so every intake
input launched 15.6 ps earlier. With the fast corner alone loaded the path
read +8.0 ps flat against +23.6 ps with the lanes' views. The old check also
loaded both corners in one session, which picks the register nearest the
mean at both corners at once, and lost another 2.1 ps (+5.9 ps).

Views. Register-to-register paths through every lane pin, which do not
depend on the port constraints, were compared between the top with the
lanes' fast views and the flat netlist (484 pins with a path). The views
read from 5.7 ps below to 9.8 ps above the netlist, with a median of +1.4 ps
on inputs and -0.4 ps on outputs. The largest gaps sit on inputs with over
185 ps of hold (``u_lane0/cfg_h0_bypass[4]``: 203.1 ps flat, 212.8 ps in the
views), and on the tightest pins, the result outputs at 51 to 55 ps, the two
agree within 1.6 ps. The hand-off views are not optimistic where hold is
short, so they stay as they are.

Fix. The check now reads the port constraints as the top with the lanes'
views resolves them, one corner a session, and prints the gap between the
views and the netlist at the lane pins for each corner. The gap is reported,
not judged.

Results
-------

``make eco-flat-timing`` on the release run's ECO'd sign-off runs, and
``make check-flat-timing`` on its frozen ones, with the checks' folders in
/tmp/flatnew and /tmp/flatfrozen (the commit that brought this section; 21 s
each, two sessions of four threads side by side):

.. list-table::
   :header-rows: 1

   * - item
     - frozen, before
     - frozen, now
     - ECO, before
     - ECO, now
   * - setup, slow, func
     - +56.1 ps
     - +45.9 ps
     - +32.9 ps
     - +32.9 ps
   * - hold, fast, func
     - +7.0 ps
     - +12.1 ps
     - +5.9 ps
     - +12.2 ps
   * - worst hold path, fast
     - intake port
     - inside lane 0
     - intake port
     - inside lane 0
   * - views above the netlist at lane pins, fast
     -
     - 8.5 ps
     -
     - 9.7 ps

The worst hold is now inside a lane's estimator (``digit_top[2] ->
product_high[1]``) at +12.1 and +12.2 ps, as in the lane's own sign-off
(+12.06 and +12.17 ps). Setup on the intake inputs of the frozen pair fell
from +56.1 to +45.9 ps: the lanes' earlier mean had given those inputs 10 ps
of setup that the top's own timing does not grant. The router's timer picks
``u_feed0.ram_wdata[101]`` as the reference there, where sign-off's timer
picks ``u_stats.repeat_sum[9]``, so flat setup on intake inputs reads about
8 ps below the top's sign-off (+53.6 ps). Both pass, and neither reference
was changed to close the gap.

1.5 GHz grade
-------------

``make checks-1500`` ran the check on the grade's sign-off runs
build/signoff/lane_1500 and build/signoff/prescreen_1500 (development
build, commit ``ab70804``), with the grade's period in the constraints:

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - setup, slow
     - +17.6 ps
     - +6,551.4 ps
   * - hold, fast
     - +12.7 ps
     - +12.7 ps
   * - views above the netlist at lane pins, slow and fast
     - 5.0 and 1.8 ps
     - 5.0 and 1.8 ps

The worst hold is inside lane 1's estimator, at the lane's own sign-off
figure (+12.7 ps). The worst setup runs from a lane 0 estimator flop through
the lane's scan_out[6] to the top's scan_out[6] port, which has 30% of the
period outside. With the lanes' slow views the same path reads +20.4 ps in
the same timer, so the views read it 2.8 ps above the netlist. The top's
sign-off reads +29.6 ps on its worst path; the router's timer and sign-off's
pick different reference registers for the port budgets (see above), so the
two readings of port paths differ by several ps. The 2,100 open pins are
the spare cells' outputs.

Annotation item
---------------

The router's timer lists 383 drivers without parasitics in both pairs::

  flat func: 383 drivers without parasitics, 156 open pins, 227 nets without loads
  PASS unannotated:func       0 drivers with loads, 0 names not found, 0 in part

.. list-table::
   :header-rows: 1

   * - run
     - drivers without parasitics
     - counted as loaded
     - item
   * - before the fix, frozen and ECO
     - 383
     - 156
     - fail
   * - after the fix, frozen and ECO
     - 383
     - 0
     - pass

Cause. The 156 drivers were the CON outputs of 36 FAx1 cells and the SN
outputs of 3 more in each lane copy (``u_lane0/_43830_/CON`` and others).
The lane's netlist and DEF leave these pins unconnected, so they have no net
and nothing to extract. No parasitics went missing, and the lane's SPEF is
read under every instance path without a warning. The script asked for the
net of each listed driver and counted a driver whose net came back empty as
loaded, so every open pin failed the item. The lane's own sign-off counts
nets rather than pins and never sees them.

Fix. An open pin now counts as unread, like a net without loads. Loads are
counted with ``get_fanout`` on the flat graph, which also sees a lane net
whose only load is outside the lane (``get_pins -of_objects`` on such a net
returns the driver alone, so a missing annotation there would have passed). A
listed name that the design does not hold fails the item, and so does a
report whose name count differs from its header.

Bad input
---------

``make check-flat-timing-test`` writes a copy of the lane's SPEF without one
loaded net (tests/cases/spef_drop_net.py takes the first net driven by a
register, here ``_00001_`` from ``u_classifier.res_repeats[0]$_DFFE_PP_/QN``),
reads it at the slow corner and expects the item to fail once for each lane
copy. It did (frozen pair, and again on the ECO'd pair after the change)::

  FAIL unannotated:func       4 drivers with loads, 0 names not found, 0 in part  {u_lane0/u_classifier.res_repeats\[0\]$_DFFE_PP_/QN} ...

Not checked
-----------

* Each corner now runs in a session of its own, so the annotation report
  covers the fast SPEF too. The bad input was taken out of the slow SPEF only.
* The bad input was run in func mode only.
