set ::clock_tree_built 1
source $::env(PRESCREEN_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
