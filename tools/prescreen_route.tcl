# laypnr: repair on extracted wires once the router is done, which reroutes
# what it changes. Estimates before routing left fakeram and scan inputs up to
# 20 ps short of hold at the fast corner, and flat timing of the levels reads
# port paths some 15 ps worse than the top's own views. Hold keeps the flow's
# margin, which this step does not see, and setup 35 ps, as in the lane, for
# the design review's 30 ps reserve.
repair_routed_timing -setup_margin 35 -hold_margin 15 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
