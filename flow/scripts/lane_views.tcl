# LIBRARIES
# One corner a session. With a second corner loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set cells [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($cells) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# LAYOUT
read_db $::env(RESULTS_DIR)/6_final.odb
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -library_name lane_$corner $::env(VIEW_DIR)/lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/lane.lef
}
