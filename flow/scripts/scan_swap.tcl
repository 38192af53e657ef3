# Every flop becomes its scan twin under the same name, with its enable on
# scan_en. The twin of DFFHQNxN is SDFHxN (DFFLQN gives SDFL), and both have
# only QN, so the shift path inverts at every stage.
set block [ord::get_db_block]
set db [ord::get_db]

set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}${suffix}]
  if {$twin eq "NULL"} {
    utl::error FLW 903 "no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "Scan flops swapped in: $swapped, plain flops left: $left"
if {$left} {
  utl::error FLW 904 "$left flops have no scan twin"
}
