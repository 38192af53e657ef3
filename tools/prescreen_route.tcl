# laypnr: repair on extracted wires once the router is done, which reroutes
# what it changes. Estimates before routing left fakeram and scan inputs up to
# 20 ps short of hold at the fast corner, and flat timing of the levels reads
# port paths some 15 ps worse than the top's own views. The margins are the
# flow's, which this step does not see.
repair_routed_timing -setup_margin 20 -hold_margin 15 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
