# INPUTS
foreach name {LEFS LIBS LAYOUT NETLIST SPEF SET_RC RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(LEFS) $::env(LIBS) $::env(LAYOUT) $::env(SET_RC) $::env(RCX_RULES)] {
    if {![file readable $path]} {
        puts "FAIL views: cannot read $path"
        exit 2
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL views: no design in $::env(LAYOUT)"
    exit 2
}

# NETLIST
# Taps and fill carry no logic and have no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# PARASITICS
# A layout with signal wires is extracted; before routing the wires are
# estimated from the placement, and the SPEF's header says which.
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set wired 1
        break
    }
}
source $::env(SET_RC)
if {$wired} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF)
    set source extracted
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
    set source "estimated from placement"
}
set handle [open $::env(SPEF).source w]
puts $handle $source
close $handle
puts "views [$block getName]: $::env(NETLIST), $::env(SPEF) ($source)"
