Commands and repository
=======================

Building and testing
--------------------

The project needs the machine's installed tools: the ``signoff`` command (the
project's sign-off), the ORFS flow with OpenROAD, KLayout, Verilator,
SymbiYosys with Yosys, and the team's synthesis, layout, simulation and
equivalence tools, listed with their versions and steps in tools/README.rst.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command: testbench with coverage and mutants at both levels for release 1.x, for revision 2 and for the W = 4 derivative, the derivative's probes, bad-input checks and both levels through detailed routing with their floorplan checks, revision 2's change after the grade's flows, the cycle-budget probe, the mutant cases and proofs, both levels of both grades through detailed routing, the router's DRC count, the early and layout sign-off groups, the floorplan checks and the equivalence proofs of release 1.0
   * - ``make lane-final``, ``make prescreen-final``
     - one level of release 1.0 from RTL to GDS into build/
   * - ``make lane_1500-final lane_1500-views``, ``make prescreen_1500-final``
     - one level of the 1.5 GHz grade from RTL to GDS
   * - ``make -j2 signoff``
     - every level of both grades and of the W = 4 derivative to GDS, the kit update's ECO, revision 2's change, the whole sign-off of all ten configurations (one at a time; ``SIGNOFF_FLAGS=--release`` for the release bars), the own checks on the five pairs, the replacement table check and the seeded ECO test
   * - ``make rev2``
     - revision 2: patched sources, their synthesis, the base-layer check, the change lists written again and compared, the metal-only round at both levels, views, GDS, clock-wire and change-list checks
   * - ``make checks-rev2``, ``make rev2-checks-test``, ``make rev2-bench-bad``
     - the own checks on revision 2's pair, the base-layer and clock-wire checks on bad inputs, and the patched bench on release 1.1's RTL
   * - ``make checks``, ``make checks-eco``, ``make checks-1500``, ``make checks-w4``
     - the own checks: floorplan and scan structure, scan shift, SLVT share, banned cells, flat timing, equivalence, and the four-state reset check; ``checks`` takes the frozen pair and the grade's pair
   * - ``make kit-update``, ``make lane-eco``, ``make prescreen-eco``
     - the late kit update's views and its ECO at each level of release 1.0
   * - ``make eco-test``, ``make eco-table-check``
     - the ECO on copies seeded with banned masters, and the replacement table against the kit
   * - ``make handoff``, ``make handoff-test``
     - the hand-off views of release 1.0 after the ECO (build/handoff/), of the grade (build/handoff_1500/), of revision 2 (build/handoff_rev2/) and of the W = 4 derivative (build/handoff_w4/; ``make handoff-w4`` alone), the top's abstract and Liberty views among them, with their checks against the layouts and the committed pin tables, and each check seen to fail on a bad input
   * - ``make pin-tables``
     - the pin tables in doc/pins/ written again from the final layouts of release 1.0 and the derivative (not part of ``make handoff``, which compares with the committed tables)
   * - ``make spares-lists``, ``make spares-lists-rev2``
     - the spare cell lists of release 1.1 and revision 2 for the integration notes, from their final layouts
   * - ``make lane-unit-rev2``, ``make lane-unit-rev2-bad``
     - the lane's unit test with revision 2's class rule on the patched RTL, and each rule on the other revision's lane, which must fail
   * - ``make lane-unit``, ``make lane-unit-mutants``, ``make top-credit-mutant``, ``make proofs``
     - the lane's unit test on three seeds, the same on a copy with mutant 110, the top's credit case on the RTL and on a copy with mutant 104, and the bounded equivalence proofs
   * - ``make budget-probe``
     - the cycle budget of one block a lane, against the specification
   * - ``make lane_w4-final lane_w4-views``, ``make prescreen_w4-final``
     - one level of the W = 4 derivative from its patched RTL to GDS
   * - ``make signoff-w4``
     - the whole sign-off of both derivative levels, one at a time, then their own checks (``make checks-w4``); not in ``make ci``
   * - ``make w4-bench``, ``make w4-bench-bad``, ``make w4-stream-bad``, ``make w4-reach-bad``, ``make w4-credit-mutant``
     - the derivative's bench, and its checks on bad inputs
   * - ``make budget-probe-w4``, ``make gap-probe-w4``, ``make gap-probe-w4-bad``, ``make lane-unit-w4``, ``make lane-unit-w4-mutants``, ``make proofs-w4``
     - the derivative's probes, lane unit bench, mutant cases, bounded equivalence proofs and the buffer pointer proof
   * - ``make pictures-w4``, ``make spares-lists-w4``, ``make spares-check-w4``
     - the derivative's pictures and spare cell lists
   * - ``make pictures``, ``make pictures-1500``
     - the README's pictures

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - rtl/, sim/
     - RTL, one module per file, and the memory models
   * - model/, tb/, tests/
     - reference model, testbench, unit, four-state and probe benches, bounded equivalence proofs, generators of bad inputs
   * - constraints/
     - SDC of both levels, both modes and both grades
   * - flow/
     - floorplan, grid, placement, scan, spare cells, clock tree and routing settings and hooks of each level
   * - tools/
     - everything that names the team's tools
   * - eco/
     - the late kit update, its replacement table and its ECO; revision 2's patches, change lists, round and checks (eco/rev2/)
   * - signoff/
     - sign-off configurations, locked limits and the pending list
   * - scripts/
     - own checks, hand-off, the landing script and the picture script
   * - doc/
     - specification, interface, integration, verification and review notes
   * - runs/
     - run table, run records and sign-off excerpts
