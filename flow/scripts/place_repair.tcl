# Setup repair on the legal placement, so that the placed lane is judged with
# its paths sized and buffered. Hold waits for the clock tree.
# The repair aims 50 ps past the clock, because the tree and routing took
# 16 to 21 ps from the placed slack and 30 ps must be left after routing.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
