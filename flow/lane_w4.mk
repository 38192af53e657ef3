# LANE OF THE W = 4 DERIVATIVE
# Revision 2's lane at W = 4 on the updated kit at 1.4 GHz, with its own
# outline and floorplan. Synthesis, the layout and the views take the period
# from CLK_CORE_PERIOD (ps).
LANE_W4_PERIOD = 714
LANE_W4_KIT = build/kit_update

include tools/lane_w4.mk

$(eval $(call lane_level,lane_w4,LANE_W4))

LANE_W4_ORFS += CLK_CORE_PERIOD=$(LANE_W4_PERIOD) $(LANE_W4_LAYOUT_ARGS)

# The level's own files and the updated kit start its layout afresh too.
$(LANE_W4_BUILD)/lane_placed.def: flow/lane_w4.mk $(wildcard flow/lane_w4/*.tcl) flow/lane_1500/scan_spares.tcl \
    flow/scripts/spares.tcl $(LANE_W4_LAYOUT_FILES) $(LANE_W4_KIT)/banned_cells.txt
