lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set_thread_count 8

# LIBRARIES
# The first library sets the units (ps, fF), so the register files come last.
# A grade may name other thresholds in SYNTH_VTS. Release 1.0 maps to RVT
# and LVT.
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {RVT LVT}
if {[info exists ::env(SYNTH_VTS)]} {
  set vts $::env(SYNTH_VTS)
}
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# CELLS
# Every flop must have a scan twin with the same output, which the Q-output
# flops lack. Scan flops come in after the floorplan, and latches and the thin
# x1p and xp sizes stay out as in the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Cells that a kit update bans, one a line in SYNTH_BANNED_CELLS
if {[info exists ::env(SYNTH_BANNED_CELLS)]} {
  set banned [open $::env(SYNTH_BANNED_CELLS)]
  set_dont_use [split [string trim [read $banned]]]
  close $banned
}

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so the
# netlist can be matched to the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize

# RESULTS
set reports [file dirname $netlist]
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
