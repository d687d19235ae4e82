# Scan flops and clock-gate test enables

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Flop swap
# SDFH has only QN, like DFFHQN, and QN = !(SE ? SI : D), so the swap keeps
# the function and the netlist's polarity. SI stays open until the chains are
# stitched after global placement.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend others "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $others] > 0} {
  utl::error FLW 904 "Flops without a scan twin: [join $others {, }]"
}

# Clock-gate test enables
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {$tie ne "NULL"} {
    $enable disconnect
    lappend ties $tie
  }
  $enable connect $scan_enable
  incr gates
}

# Tie cells left without loads
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

puts "Scan swap: $swapped flops, $gates clock gates on scan_en"
