# Every port keeps a buffer of its own. Later repairs may size it, but they
# must not fold it into logic, so the nets between ports and buffers are
# left alone. The clock ports stay free for the tree.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    $net setDoNotTouch 1
}
