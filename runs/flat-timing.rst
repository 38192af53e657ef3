Flat timing across the hierarchy
================================

Run: ``make check-flat-timing`` on the routed top and lane of the sign-off
runs in runs/signoff/ (files of commits 01ce931 and 1fd19bb), with the
parasitics that sign-off extracted for each level and each lane copy read
under its instance path. Both modes, slow and fast corners.

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - setup, slow
     - +34.2 ps (s_axis_tdata[337] to u_intake.beat_data[337])
     - +6,542.7 ps
   * - hold, slow
     - +34.5 ps
     - +34.5 ps
   * - setup, fast
     - +182.8 ps
     - +6,735.4 ps
   * - hold, fast
     - +12.1 ps (inside u_lane2's estimator)
     - +12.1 ps
   * - unannotated drivers
     - 156 (fail)
     - 156 (fail)

The worst flat setup path is an intake input, 8 ps tighter than the top's
own sign-off (+42.5 ps), because the flat run times the lanes' clock pins by
their own trees rather than by the lanes' Liberty views. Hold inside the
lanes is the lane's own +12.1 ps. The worst paths across a lane boundary are
the scan inputs into lane 3 (hold +28.0 ps at the fast corner).

The check fails on 156 drivers that have loads but no parasitics: the CON
pins of FAx1 cells inside the lanes (u_lane0/_43830_/CON and others). The
lane's own sign-off passes its check that every loaded net is annotated, so
these nets are left out of the extraction that both runs read. The slack
figures do not depend on them. The miss stands in signoff/pending under the
key flat-timing.
