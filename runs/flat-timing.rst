Flat timing across the hierarchy
================================

The flat check times the routed top with the routed lane netlist in each of
its four places. Each level brings its own sign-off extraction, and every lane
copy reads the lane's SPEF under its instance path (``read_spef -path``).
Both modes are timed at the slow and fast corners in one session each.

We ran it on two pairs of builds, with the check's outputs in
build/flat_fix:

* frozen: ``make check-flat-timing CHECKS=build/flat_fix``, which takes the
  sign-off runs build/signoff/lane and build/signoff/prescreen (files of
  commits 01ce931 and 1fd19bb), since both are newer than the layouts in
  build/lane and build/prescreen.
* ECO: ``make eco-flat-timing ECO_BUILD=build/flat_fix/eco``, on the ECO'd
  sign-off runs build/signoff/lane_eco and build/signoff/prescreen_eco.

Each session took 17 to 20 s in the router's shell on 4 threads, or 41 s for
both modes.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - frozen, func
     - frozen, shift
     - ECO, func
     - ECO, shift
   * - setup, slow
     - +34.2 ps
     - +6,542.7 ps
     - +30.0 ps
     - +6,536.7 ps
   * - hold, slow
     - +34.5 ps
     - +34.5 ps
     - +34.6 ps
     - +34.6 ps
   * - setup, fast
     - +182.8 ps
     - +6,735.4 ps
     - +179.5 ps
     - +6,724.0 ps
   * - hold, fast
     - +12.1 ps
     - +12.1 ps
     - +12.2 ps
     - +12.2 ps
   * - unannotated drivers with loads
     - 0 (pass)
     - 0 (pass)
     - 0 (pass)
     - 0 (pass)

Every item passes, 5 of 5 in each session. The worst func setup path is
``s_axis_tdata[337] -> u_intake.beat_data[337]`` in both pairs. The worst
hold sits inside a lane's estimator (``digit_top[2] -> product_high[1]``),
at +12.1 ps in the frozen pair and +12.2 ps in the ECO pair. The lane's own
sign-off runs give +12.06 ps (lane) and +12.17 ps (lane_eco) at the fast
corner. Sign-off's closing notes (asap7, at 20,000
cells and more) warn that hold inside a block read 4 to 6 ps worse flat than
alone. Here the two agree within 0.1 ps, so the lane's hold margin is not
eaten by the flat view. Across the lane boundary the worst setup path is
``u_lane0/...bits[32] -> scan_out[6]`` (+55.7 ps frozen, +37.7 ps ECO) and
the worst hold path runs from ``scan_in`` into lane 3 (+28.0 ps frozen,
+28.6 ps ECO).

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
reads it for both corners and expects the item to fail once for each lane
copy. It did (frozen pair)::

  FAIL unannotated:func       4 drivers with loads, 0 names not found, 0 in part  {u_lane0/u_classifier.res_repeats\[0\]$_DFFE_PP_/QN} ...

Not checked
-----------

* The timer's annotation report covers only the first corner (slow). A net
  taken out of the fast lane SPEF alone was not reported, with ``set_scene
  fast`` or without it. Each sign-off run writes byte-identical SS.spef and
  FF.spef files, so the slow report covers the fast files of these runs as
  well, but a future fast-only extraction would go unchecked.
* The bad input was run on the frozen pair only, in func mode.
