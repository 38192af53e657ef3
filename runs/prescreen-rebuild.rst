Top: rebuild with one tap master and the kit as it stood
=========================================================

The frozen top was rebuilt for two reasons. Its first threshold is LVT, so
the platform gave it TAPCELL_ASAP7_75t_L while the lanes place
TAPCELL_ASAP7_75t_R, and sign-off's wells item counts only the tap masters
that the level's own database places. It failed on 4,024 lane n-wells that
are tied by the lanes' own taps. Its synthesis and repair steps also barred
the SLVT flops and latches that only the late kit update bans, which left the
ECO nothing to swap.

Both levels now name TAPCELL_ASAP7_75t_R and the RVT tie cells in their
settings, and the top's bars are the platform's list, the flops without a
scan twin and latches. The lane's settings already were, so its layout is
the same as before (lane_final.def byte for byte).

Runs were made in a clean clone of the repository with its own build folder,
4 threads for the top's flow::

  make -j2 prescreen-final
  signoff run signoff/prescreen.toml --only slack,electrical --out build/signoff/prescreen.slack -j 8
  signoff run signoff/prescreen.toml --only lvs --out build/signoff/prescreen.lvs -j 8

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup margin (flow / routed repair)
     - router's routed setup
     - sign-off setup SS
     - sign-off hold FF
     - SLVT flops
   * - first layouts (earlier tap master, SLVT flops barred)
     - 20 / 20 ps
     - +46.4
     - +42.5
     - +17.4
     - 0
   * - rebuild 1
     - 20 / 20 ps
     - +23.7
     - +26.1
     - +17.0
     - 30
   * - rebuild 2
     - 40 / 35 ps
     - +59.3
     - +53.6
     - +17.3
     - 70

Rebuild 1 missed the design review's 30 ps setup reserve at the slow corner.
Its worst paths run from rst_core_n to the intake flops, whose clock arrives
53 ps before the register that the port budget counts from. The reset trunk
carries a hold buffer of 42 ps (BUFx4) and these endpoints another of
28 ps, since the port's minimum input delay is zero against that register
and later-clocked flops need hold repair::

  rst_core_n (in)           0.7897
  input54/Y (BUFx6f)        0.8110
  hold11750/Y (BUFx4)       0.8638
  rebuffer3400/Y (BUFx16f)  0.9758
  _17218_/Y (AND2x2)        1.0206
  hold11603/Y (BUFx2)       1.0483   slack +26.1 ps

The repair steps stopped at their 20 ps margin. The lane's steps keep 50 ps
before routing and 35 ps after it for the same reserve, and the top now keeps
40 and 35. Rebuild 2 meets the reserve with 23.6 ps to spare and changes hold
by 0.3 ps. Its layout places 26,803 logic cells against 27,188 in rebuild 1.

The top's lvs check then passes all 7 items, wells included, so the two
'tool:' rows for the wells item left signoff/pending and the project's own
well check left make checks.

The router still reports 60 markers on the top, between the 30 verdict pins
on the notch's inner edges and the notch, which it takes as an obstruction.
The earlier top had the same 60 (its report in the development build), and the
run table's DRC column gave the deck's count for it. They stand in
signoff/pending as a tool fault, and CI now counts the router's markers at
both levels.
