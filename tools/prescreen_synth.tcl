lassign $argv netlist sdc lane_lib
set sources [lrange $argv 3 end]
set_thread_count 4

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF).
# The memories and the lane come in as macros.
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {LVT RVT SLVT}
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $lane_lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}

# CELLS
# Only flops with a scan twin of the same polarity. Scan flops come in after
# the floorplan, the design has no latch, and the thin x1p and xp sizes stay
# out as in the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Cells that a kit update bans, one a line in SYNTH_BANNED_CELLS
if {[info exists ::env(SYNTH_BANNED_CELLS)]} {
  set banned [open $::env(SYNTH_BANNED_CELLS)]
  set_dont_use [split [string trim [read $banned]]]
  close $banned
}

# REGISTERS
# The resets spend their budget outside and fan out over the whole die, so
# each register takes its reset in a gate right before its data pin.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_gates -as_written

# DESIGN
read_rtl -top prescreen {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high

# RESULTS
set reports [file dirname $netlist]
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
