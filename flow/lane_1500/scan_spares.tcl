# Spare cells come in after the chains are stitched, so that no chain takes
# one.
set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts scan_stitch.tcl]
source [file join $scripts spares.tcl]
