# Buffer tree on scan_en

# The net reaches the SE pin of every scan flop and clock gate (13,278 pins
# in run 10's placement). Repair left it as long strings of buffers, so we
# plan the tree here instead. The loads are split at their median location
# until each group fits one buffer, and those buffers are grouped the same
# way. The buffers are ordinary cells, so repair can still size them.
set block [ord::get_db_block]
set db [ord::get_db]

# Groups of at most limit points, each point {object x y}
proc scan_en_groups {points limit} {
  set pending [list $points]
  set groups {}
  while {[llength $pending] > 0} {
    set points [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[llength $points] <= $limit} {
      lappend groups $points
      continue
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# Loads of the net behind the port buffer, with the buffers that timing-driven
# placement left on it taken out
proc scan_en_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[scan_en_loads $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set port_net [[$block findBTerm scan_en] getNet]
set root $port_net
set loads {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    set root [[$inst findITerm Y] getNet]
  } else {
    lappend loads $iterm
  }
}
if {$root ne $port_net} {
  lappend loads {*}[scan_en_loads $root]
}

set points {}
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  lappend points [list $iterm $x $y]
}

# Leaves of 32 SE pins (about 32 fF) take BUFx4, and each level above
# groups 16 buffers, until the port buffer drives 16 or fewer. A clock gate
# cloned by the tree stage joins its original's leaf.
set level 0
set total 0
set limit 32
set master [$db findMaster BUFx4_ASAP7_75t_L]
while {[llength $points] > 16} {
  incr level
  set groups [scan_en_groups $points $limit]
  set points {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set x_sum 0
    set y_sum 0
    foreach point $group {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend points [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan_en level $level: $index buffers ([$master getName]) for up to $limit loads"
  incr total $index
  set limit 16
  set master [$db findMaster BUFx8_ASAP7_75t_L]
}
foreach point $points {
  [lindex $point 0] connect $root
}
puts "scan_en tree: [llength $loads] pins, $level levels, $total buffers, [llength $points] on [$root getName]"
