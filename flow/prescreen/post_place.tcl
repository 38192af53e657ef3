# Setup is repaired once before the tree, so that the placed layout shows
# where the design stands. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
