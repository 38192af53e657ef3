# Setup repair on the legal placement, so that the placed lane is judged with
# its paths sized and buffered. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
