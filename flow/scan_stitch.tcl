# Scan chains stitched by location

source $::env(MECC_ROOT)/flow/port_buffer.tcl
set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        return [clock_source [$input getNet]]
      }
    }
  }
  return ""
}

# U-shaped order: up the west half of a group in 5 um bands, down the east
# half, so that both ends of the chain come out at the south edge.
proc chain_order {flops} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side {up down} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    if {$side eq "up"} {
      set keyed [lsort -integer -index 1 $keyed]
    } else {
      set keyed [lsort -integer -decreasing -index 1 $keyed]
    }
    foreach item $keyed {
      lappend order [lindex $item 0]
    }
  }

  # A chain must not end on a synchronizer's first stage, which could be
  # metastable when the chain is unloaded.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} {
      break
    }
  }
  set tail [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $tail]]
}

# Net on the block side of a scan input, past a port buffer if there is one
proc scan_in_net {block name} {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    [$block findBTerm $name] connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# Joins a chain's last QN to a scan output through a port buffer, and removes
# the tie cell that held the output low. The QN passes an AND with scan_en
# first, because the last flop of a chain need not be reset and the output
# would otherwise be unknown after reset in functional mode.
proc drive_scan_out {block name net} {
  set last [[$net getFirstOutput] getInst]

  # Brackets inside an instance name break the SPEF readers' pin names, so
  # the gate of scan_out[3] is called scan_out_3_gate.
  set base [string map {[ _ ] {}} $name]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "${base}_gate"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set net [odb::dbNet_create $block "${base}_gated"]
  [$gate findITerm Y] connect $net
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED

  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie $port_net
    $bterm disconnect
    $bterm connect $net

    # The buffer must not be dont_touch. Placement repair buffers the long
    # net from the gate to the port in front of it, and stopped with RSZ-3006
    # when it was.
    mecc_buffer_output_port $block $bterm BUFx2_ASAP7_75t_R
  }
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
}

# Flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch $source {
    clk {lappend core_flops [list $inst $x $y]}
    ring_clk {lappend ring_flops [list $inst $x $y]}
    default {utl::error FLW 905 "[$inst getName] has no clock from a port"}
  }
}

# Chains 0 to 6 take equal strips of the core-clock flops sorted by x, and
# chain 7 takes every ring-clock flop.
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $ring_flops]

set chain 0
foreach order $chains {
  set previous [scan_in_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_scan_out $block "scan_out\[$chain\]" $previous
  puts "Scan chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
  incr chain
}

source $::env(MECC_ROOT)/flow/scan_en_tree.tcl
global_connect
