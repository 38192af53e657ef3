# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
