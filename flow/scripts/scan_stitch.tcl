# Chains are cut from the globally placed scan flops: each takes a horizontal
# strip of equal count and runs east along its lower half and back west along
# its upper half, so that both ends lie near the pins on the west edge.
set block [ord::get_db_block]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]

# Clock root behind gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return [$net getName]
    }
    set net $next
  }
  return [$net getName]
}

# Scan flops by clock and edge
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[clock_root [[$inst findITerm CLK] getNet]] $edge"
  dict lappend groups $key [list $inst $x $y]
}
if {[dict size $groups] != 1} {
  utl::error FLW 905 "scan flops on [dict size $groups] clocks ([dict keys $groups]); each clock needs chains of its own"
}
set flops [lsort -integer -index 2 [lindex [dict values $groups] 0]]

# Strips of equal count
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set east [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
  lappend order [concat $east $west]
}

# A chain must not end on a synchronizer's first stage, so such a flop moves
# one place up its chain.
set pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : "*sync*"}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  if {[string match $pattern [[lindex $members end 0] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    lset order $chain $members
  }
}

# Stitching
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    utl::error FLW 906 "scan ports of chain $chain are missing"
  }

  set source [$port_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $source
  }
  set length 0
  set previous ""
  foreach member $members {
    lassign $member inst x y
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $source
    }
    if {$previous ne ""} {
      lassign $previous px py
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }

  # The port was tied low in the RTL. Its buffer and tie cell lose their
  # loads here and go at the end.
  $port_out disconnect
  $port_out connect $source
  puts [format "Scan chain %d: %d flops, %.0f um from first to last" \
    $chain [llength $members] [expr {double($length) / $dbu}]]
}

# Dead tie logic
eliminate_dead_logic
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}
