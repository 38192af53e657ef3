# INPUTS
foreach name {ABSTRACT_TECH_LEF ABSTRACT_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL abstract readback: $name is not set"
        exit 2
    }
}

# READ
read_lef $::env(ABSTRACT_TECH_LEF)
puts "abstract read begin $::env(ABSTRACT_LEF)"
read_lef $::env(ABSTRACT_LEF)
puts "abstract read end"

# WHAT THE READER HOLDS
set library [[ord::get_db] findLib [file rootname [file tail $::env(ABSTRACT_LEF)]]]
if {$library eq "NULL"} {
    puts "FAIL abstract readback: no library from $::env(ABSTRACT_LEF)"
    exit 1
}
foreach master [$library getMasters] {
    set shapes 0
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
    }
    puts "abstract master [$master getName] class [$master getType] units [[ord::get_db_tech] getDbUnitsPerMicron]\
        size [$master getWidth] [$master getHeight]\
        pins [llength [$master getMTerms]] shapes $shapes obstructions [llength [$master getObstructions]]"
}
