# Top tree from each clock port to its leaf drivers

source $::env(MECC_ROOT)/flow/clock_procs.tcl

set block [ord::get_db_block]
set top_fanout $::env(MECC_CLOCK_TOP_FANOUT)
set halvings $::env(MECC_CLOCK_TOP_HALVINGS)
set bottom_fanout $::env(MECC_CLOCK_BOTTOM_FANOUT)
set bottom_load $::env(MECC_CLOCK_BOTTOM_LOAD)
set top_masters {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The buffers above the leaves are held to sharper edges than the leaf
# drivers, because a slow edge at a gate's clock pin adds to its delay and
# to the spread between leaves
set slew_limit 30.0

# One node: a buffer at the centre of its items' box that drives them on the
# last level, and otherwise drives one node for each group below. Returns
# the buffer as an item of its parent.
proc mecc_clock_node {clock items levels level} {
  set block [ord::get_db_block]
  dict incr ::mecc_clock_count $level
  set name "${clock}_${level}_[dict get $::mecc_clock_count $level]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net

  if {[llength $levels] == 0} {
    set loads $items
  } else {
    set loads {}
    foreach group [mecc_clock_groups $items [lindex $levels 0]] {
      if {[llength $group] > 0} {
        lappend loads [mecc_clock_node $clock $group [lrange $levels 1 end] [expr {$level + 1}]]
      }
    }
  }
  foreach item $loads {
    set pin [lindex $item 0]
    $pin disconnect
    $pin connect $net
  }
  lassign [mecc_clock_center $loads] x y
  mecc_clock_place $buffer $x $y
  dict lappend ::mecc_clock_nodes $level [list $buffer $loads]
  return [list [$buffer findITerm A] $x $y 0.0]
}

# H-tree above the bottom buffers
# Each node sits at the centre of its region and drives the centres of the
# region's quarters, so every path from the root to a tap has the same wire
# and the same cells. A tap that falls on an SRAM moves sideways out of it,
# to the side of the core's centre line, so that mirrored taps move alike.
# Each bottom buffer then hangs on its nearest tap.
proc mecc_clock_off_macros {x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clearance [expr {round($::env(MECC_MACRO_HALO) * $units) + 2 * $units}]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
        $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      if {[$box xMax] < $middle} {
        set x [expr {[$box xMax] + $clearance}]
      } else {
        set x [expr {[$box xMin] - $clearance}]
      }
    }
  }
  return [list $x $y]
}

# A tap's bottom buffers, halved across the longer side of their box until
# each half loads a driver at the tap with at most max_load fF. Each half
# gets a driver of its own at the tap, so that a tap in dense logic (20 of
# 150 bottom buffers on one tap in release run 19, whose inputs came 28 ps
# after the earliest tap's when routed) drives no more than the others.
proc mecc_clock_tap_groups {x y items max_load} {
  mecc_clock_use_wire upper
  set items [lmap item $items {
    lreplace $item 3 3 [mecc_clock_input_cap [[[[lindex $item 0] getInst] getMaster] getName]]
  }]
  set groups {}
  set pending [list $items]
  while {[llength $pending] > 0} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] > 1 && [mecc_clock_load $x $y $group] > $max_load} {
      lappend pending {*}[mecc_clock_halves $group]
    } else {
      lappend groups $group
    }
  }
  mecc_clock_use_wire lower
  return $groups
}

proc mecc_clock_htree {clock bottoms depth} {
  set block [ord::get_db_block]
  set xs [lmap item $bottoms {lindex $item 1}]
  set ys [lmap item $bottoms {lindex $item 2}]
  set regions [list [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]

  # Regions and node sites, level by level
  set sites {}
  for {set level 0} {$level <= $depth} {incr level} {
    set level_sites {}
    set next {}
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      set xm [expr {($x0 + $x1) / 2}]
      set ym [expr {($y0 + $y1) / 2}]
      lappend level_sites [mecc_clock_off_macros $xm $ym]
      lappend next [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]
    }
    lappend sites $level_sites
    set regions $next
  }

  # Bottom buffers to their nearest tap
  set taps [lindex $sites $depth]
  set loads [lrepeat [llength $taps] {}]
  foreach item $bottoms {
    lassign $item pin x y
    set best 0
    set best_distance -1
    set index 0
    foreach tap $taps {
      lassign $tap tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset loads $best [concat [lindex $loads $best] [list $item]]
  }

  # Buffers from the taps up, each driving its children that have loads
  for {set level $depth} {$level >= 0} {incr level -1} {
    set parents {}
    set index 0
    foreach site [lindex $sites $level] {
      set children [lindex $loads $index]
      if {$level > 0 && $index % 4 == 0} {
        lappend parents {}
      }
      if {[llength $children] > 0} {
        lassign $site x y
        set name "${clock}_${level}_$index"
        set groups [list $children]
        if {$level == $depth} {
          set groups [mecc_clock_tap_groups $x $y $children $::env(MECC_CLOCK_TAP_LOAD)]
        }
        set copy 0
        foreach group $groups {
          set suffix [expr {$copy == 0 ? "" : "_$copy"}]
          set buffer [mecc_clock_driver BUFx24_ASAP7_75t_L "clkbuf_$name$suffix" "clknet_$name$suffix" $group $x $y]
          dict lappend ::mecc_clock_nodes $level [list $buffer $group]
          if {$level > 0} {
            set parent [expr {[llength $parents] - 1}]
            lset parents $parent [concat [lindex $parents $parent] [list [list [$buffer findITerm A] $x $y 0.0]]]
          } else {
            set root $buffer
          }
          incr copy
        }
      }
      incr index
    }
    set loads $parents
  }
  dict for {level nodes} $::mecc_clock_nodes {
    if {$level ne "bottom"} {
      puts "  H-tree level $level: [llength $nodes] buffers"
    }
  }
  return $root
}

set ::mecc_clock_bottoms {}
set ndr NULL
if {$::env(MECC_CLOCK_NDR)} {
  create_ndr -name CLOCK_2S -spacing *2
  set ndr [$block findNonDefaultRule CLOCK_2S]
}
set port_master [[ord::get_db] findMaster $::env(MECC_CLOCK_PORT_BUFFER)]
set core [$block getCoreArea]
foreach port_name {clk ring_clk} {
  set port [$block findBTerm $port_name]
  set root [$port getNet]

  # Leaf drivers on the port's net
  set items {}
  set sram_items {}
  foreach pin [$root getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      set item [list $pin $x $y [mecc_clock_input_cap [[[$pin getInst] getMaster] getName]]]
      if {$::env(MECC_SRAM_CLOCK_TAP) && [string match clkleaf_sram_* [[$pin getInst] getName]]} {
        lappend sram_items $item
      } else {
        lappend items $item
      }
    }
  }

  # Bottom level: leaf drivers clustered like the flops, so that no bottom
  # buffer drives a long wire
  set ::mecc_clock_count {}
  set ::mecc_clock_nodes {}
  set bottoms {}
  set index 0
  foreach cluster [mecc_clock_clusters $items $bottom_fanout $bottom_load] {
    lassign [mecc_clock_centroid $cluster] x y
    set buffer [mecc_clock_driver BUFx24_ASAP7_75t_L "clkbuf_${port_name}_bottom_$index" \
      "clknet_${port_name}_bottom_$index" $cluster $x $y]
    dict lappend ::mecc_clock_nodes bottom [list $buffer $cluster]
    lappend bottoms [list [$buffer findITerm A] $x $y 0.0]
    incr index
  }

  # Levels above, in halvings of the bottom buffers, with the last level
  # taking what is left, so that every bottom buffer is equally deep
  set steps 0
  while {[llength $bottoms] > $top_fanout * (1 << $steps)} {
    incr steps
  }
  set levels {}
  while {$steps > $halvings + 1} {
    lappend levels $halvings
    incr steps -$halvings
  }
  if {$steps > 0} {
    lappend levels $steps
  }
  if {$::env(MECC_CLOCK_TOP_STYLE) eq "htree" && [llength $bottoms] > $top_fanout} {
    set depth $::env(MECC_CLOCK_HTREE_DEPTH)
    puts "Clock $port_name: [llength $items] leaf drivers, [llength $bottoms] bottom buffers, H-tree of depth $depth above them"
    # SRAM leaf buffers hang on their nearest tap, a stage above the flops'
    # leaves, which clocks each SRAM ahead of the flops around it
    set top [mecc_clock_htree $port_name [concat $bottoms $sram_items] $depth]
    set levels [lrepeat $depth 2]
  } else {
    puts "Clock $port_name: [llength $items] leaf drivers, [llength $bottoms] bottom buffers, halvings above them: $levels"
    set top [[lindex [mecc_clock_node $port_name $bottoms $levels 0] 0] getInst]
  }
  dict set ::mecc_clock_nodes [expr {[llength $levels] + 1}] [dict get $::mecc_clock_nodes bottom]
  dict set ::mecc_clock_bottoms $port_name [lmap node [dict get $::mecc_clock_nodes bottom] {lindex $node 0}]
  dict unset ::mecc_clock_nodes bottom

  # Sizing, deepest level first
  # Every buffer of a level is sized to the delay of the level's slowest
  # node, wire included, so that the level adds no skew of its own.
  set bottom_level [expr {[llength $levels] + 1}]
  foreach level [lsort -integer -decreasing [dict keys $::mecc_clock_nodes]] {
    mecc_clock_use_wire [expr {$level == $bottom_level ? "lower" : "upper"}]
    set nodes {}
    set target 0.0
    foreach node [dict get $::mecc_clock_nodes $level] {
      lassign $node buffer loads
      set loads [lmap item $loads {
        lreplace $item 3 3 [mecc_clock_input_cap [[[[lindex $item 0] getInst] getMaster] getName]]
      }]
      lassign [$buffer getLocation] x y
      set load [mecc_clock_load $x $y $loads]
      set wire [mecc_clock_wire_delay $x $y $loads]
      set fastest [mecc_clock_fastest $top_masters $load $wire $slew_limit]
      if {$fastest eq ""} {
        set fastest [expr {[mecc_clock_delay BUFx24_ASAP7_75t_L $load] + $wire}]
      }
      set target [expr {max($target, $fastest)}]
      lappend nodes [list $buffer $load $wire [llength $loads]]
    }
    set delays {}
    foreach node $nodes {
      lassign $node buffer load wire count
      set master_name [mecc_clock_pick $top_masters $load $target $wire $slew_limit]
      mecc_clock_swap $buffer $master_name
      lappend delays [expr {[mecc_clock_delay $master_name $load] + $wire}]
    }
    puts [format "  level %d: %d buffers, target %.1f ps, estimated %.1f to %.1f ps" $level [llength $nodes] \
      $target [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }

  # Port buffer beside the port, so that the outside driver sees only a
  # short wire
  set buffer [odb::dbInst_create $block $port_master "clkbuf_port_$port_name"]
  set net [odb::dbNet_create $block "clknet_port_$port_name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  [$top findITerm A] connect $net
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  mecc_clock_place $buffer $x $y
  lassign [$top getLocation] top_x top_y

  # Double spacing on the nets above the bottom buffers
  if {$ndr ne "NULL"} {
    $net setNonDefaultRule $ndr
    dict for {level nodes} $::mecc_clock_nodes {
      if {$level != $bottom_level} {
        foreach node $nodes {
          [[[lindex $node 0] findITerm Y] getNet] setNonDefaultRule $ndr
        }
      }
    }
  }
  puts [format "Clock %s: port buffer %s, %.1f um from the root at (%.1f, %.1f)" $port_name \
    [$port_master getName] [expr {(abs($top_x - $x) + abs($top_y - $y)) / 1000.0}] \
    [expr {$top_x / 1000.0}] [expr {$top_y / 1000.0}]]
}
# Timed trim
# The fits see neither the wire delay above a bottom buffer nor the spread
# of the leaves below it, so the bottom buffers are sized once more against
# timed arrivals. Each gets the size that brings the middle of its sinks'
# arrivals nearest that of the latest group. The pass is repeated because a
# smaller buffer also slows its leaves through their input slew.
proc mecc_clock_arrival {inst pin_name} {
  return [get_property [sta::find_pin "[$inst getName]/$pin_name"] arrival_max_rise]
}

# Flop and SRAM clock arrivals under a buffer or leaf driver
proc mecc_clock_sink_arrivals {inst} {
  set arrivals {}
  foreach out_pin [$inst getITerms] {
    if {![$out_pin isOutputSignal] || [$out_pin getNet] eq "NULL"} {
      continue
    }
    foreach pin [[$out_pin getNet] getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set load [$pin getInst]
      set master [$load getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        set arrival [mecc_clock_arrival $load [[$pin getMTerm] getName]]
        if {[string is double -strict $arrival]} {
          lappend arrivals $arrival
        }
      } else {
        lappend arrivals {*}[mecc_clock_sink_arrivals $load]
      }
    }
  }
  return $arrivals
}

proc mecc_clock_trim {clock level buffers masters slew_limit} {
  set rows {}
  set target 0.0
  foreach buffer $buffers {
    set arrivals [mecc_clock_sink_arrivals $buffer]
    if {[llength $arrivals] == 0} {
      continue
    }
    set output [mecc_clock_arrival $buffer Y]
    set below [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 - $output}]
    set loads {}
    foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend loads [list $pin $x $y [mecc_clock_input_cap [[[$pin getInst] getMaster] getName]]]
      }
    }
    lassign [$buffer getLocation] x y
    set load [mecc_clock_load $x $y $loads]
    set offset [expr {$output - [mecc_clock_delay [[$buffer getMaster] getName] $load] + $below}]
    set fastest [mecc_clock_fastest $masters $load 0.0 $slew_limit]
    if {$fastest eq ""} {
      set fastest [mecc_clock_delay BUFx24_ASAP7_75t_L $load]
    }
    set target [expr {max($target, $offset + $fastest)}]
    lappend rows [list $buffer $load $offset]
  }
  set sizes {}
  foreach row $rows {
    lassign $row buffer load offset
    set master_name [mecc_clock_pick $masters $load [expr {$target - $offset}] 0.0 $slew_limit]
    mecc_clock_swap $buffer $master_name
    dict incr sizes $master_name
  }
  puts [format "Clock %s: %s trim, target %.1f ps, sizes %s" $clock $level $target $sizes]
}

set trim_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set_propagated_clock [all_clocks]
foreach pass {1 2} {
  estimate_parasitics -placement
  dict for {port_name levels} $::mecc_clock_bottoms {
    mecc_clock_trim $port_name bottom $levels $trim_masters $slew_limit
  }
}
unset_propagated_clock [all_clocks]

global_connect
