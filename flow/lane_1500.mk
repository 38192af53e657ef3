# LANE OF THE 1.5 GHZ GRADE
# Release 1.0's lane RTL, outline and floorplan on the updated kit, at the
# grade's period. Synthesis, the layout and the views all take the period
# from CLK_CORE_PERIOD (ps).
LANE_1500_PERIOD = 666
LANE_1500_KIT = build/kit_update

include tools/lane_1500.mk

$(eval $(call lane_level,lane_1500,LANE_1500))

LANE_1500_ORFS += CLK_CORE_PERIOD=$(LANE_1500_PERIOD) $(LANE_1500_LAYOUT_ARGS)

# The grade's own files and the updated kit start its layout afresh too.
$(LANE_1500_BUILD)/lane_placed.def: flow/lane_1500.mk flow/lane_1500/scan_spares.tcl flow/lane_1500/pins.tcl \
    flow/scripts/spares.tcl $(LANE_1500_LAYOUT_FILES) $(LANE_1500_KIT)/banned_cells.txt
