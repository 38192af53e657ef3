# Chains first, so that none takes a spare gate.
set scripts [file normalize [file join [file dirname [info script]] .. scripts]]
source $scripts/prescreen_scan_stitch.tcl
source $scripts/spares.tcl
