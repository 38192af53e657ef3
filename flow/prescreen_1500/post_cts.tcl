# The clock nets into the macros' clock pins keep no non-default rule. At
# lane 3 the pin column leaves one free track beside clk_core, and the double
# spacing overflowed there in global routing.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        $net setNonDefaultRule NULL
        utl::info FLW 940 "[$net getName] into [$inst getName] takes the default rule"
    }
}

source [file join [file dirname [info script]] .. prescreen post_cts.tcl]
