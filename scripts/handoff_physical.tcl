# INPUTS
foreach name {HANDOFF_DATABASE HANDOFF_NETLIST HANDOFF_PHYSICAL_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff physical: $name is not set"
        exit 2
    }
}

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set design [$block getName]

# PHYSICAL-ONLY CELLS
# Taps, fill, decap and end caps by their LEF class, so that the list
# follows the kit rather than its cell names.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
            ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
        dict incr physical [$master getName]
    }
}
if {![dict size $physical]} {
    puts "FAIL handoff physical $design: no tap, fill or decap cells in the layout"
    exit 1
}

# NETLISTS
# The physical netlist carries the supply connections as well, for LVS.
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
puts "handoff physical $design: [tcl::mathop::+ {*}[dict values $physical]] physical-only instances of\
    [dict size $physical] masters left out of $::env(HANDOFF_NETLIST)"

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    puts "handoff physical $design: $::env(HANDOFF_LEF)"
}
