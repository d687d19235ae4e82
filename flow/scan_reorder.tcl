# Scan chains stitched again by clock leaf

# Most of the endpoints that hold repair worked on in run 10 were scan inputs
# fed from a flop on another branch of the tree. Once the tree exists, we
# group the flops of each clock by the instance that drives their clock pin,
# walk the groups by location and keep each group together on its chain, so
# that most shift paths start and end on one leaf. The chain count, the
# ports and the clock of each chain stay as the stitch left them.
set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc reorder_clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
      return [reorder_clock_source [$input getNet]]
    }
  }
  return ""
}

# Groups in a U through a strip: up its west half in bands, down its east
# half, so that both ends of the chain stay at the south edge by its ports.
# Each group is {x y flops}.
proc reorder_groups {groups band} {
  set by_x [lsort -integer -index 0 $groups]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side {up down} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set keyed {}
    foreach group $part {
      lassign $group x y
      set row [expr {$y / $band}]
      lappend keyed [list $group $row [expr {$row % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer [expr {$side eq "up" ? "-increasing" : "-decreasing"}] -index 1 $keyed]
    foreach item $keyed {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Flops of one group from the one nearest the previous flop, each next the
# nearest one left. Each item is {inst x y}.
proc reorder_within {flops x y} {
  set start_x $x
  set start_y $y
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend order [lindex $flops $best]
    lassign [lindex $flops $best] inst x y
    set flops [lreplace $flops $best $best]
  }

  # 2-opt on the open path, which removes most of the long returns that
  # the nearest-neighbour walk leaves behind
  set count [llength $order]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count - 1} {incr first} {
      set ax $start_x
      set ay $start_y
      if {$first > 0} {
        lassign [lindex $order [expr {$first - 1}]] flop ax ay
      }
      lassign [lindex $order $first] flop bx by
      set before_first [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        lassign [lindex $order $last] flop cx cy
        set old_cost $before_first
        set new_cost [expr {abs($cx - $ax) + abs($cy - $ay)}]
        if {$last < $count - 1} {
          lassign [lindex $order [expr {$last + 1}]] flop dx dy
          set old_cost [expr {$old_cost + abs($dx - $cx) + abs($dy - $cy)}]
          set new_cost [expr {$new_cost + abs($dx - $bx) + abs($dy - $by)}]
        }
        if {$new_cost < $old_cost} {
          set order [concat [lrange $order 0 [expr {$first - 1}]] \
            [lreverse [lrange $order $first $last]] [lrange $order [expr {$last + 1}] end]]
          set improved 1
          lassign [lindex $order $first] flop bx by
          set before_first [expr {abs($bx - $ax) + abs($by - $ay)}]
        }
      }
    }
  }
  return [lmap point $order {lindex $point 0}]
}

# Scan-out gate of a chain: the AND with scan_en behind the port's buffers
proc reorder_scan_out_gate {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match AND2* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 906 "scan_out\[$chain\] is not driven through an AND with scan_en"
}

# Net that feeds a chain's first SI, past the scan input's buffers
proc reorder_scan_in_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# A group is {x y flops}, placed at its flops' mean
proc reorder_group {flops} {
  set x_sum 0
  set y_sum 0
  foreach flop $flops {
    incr x_sum [lindex $flop 1]
    incr y_sum [lindex $flop 2]
  }
  set count [llength $flops]
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] $flops]
}

# Flops by clock and leaf driver
set leaves [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source [reorder_clock_source $clock_net]
  if {$source ni {clk ring_clk}} {
    utl::error FLW 907 "[$inst getName] has no clock from a port"
  }
  set driver [$clock_net getFirstOutput]
  set leaf [expr {$driver eq "NULL" ? [$clock_net getName] : [[$driver getInst] getName]}]
  lassign [$inst getLocation] x y
  dict update leaves $source groups {
    dict lappend groups $leaf [list $inst $x $y]
  }
}

# Chains 0 to 6 take equal strips of the core-clock groups by x, as the
# stitch does with flops, and chain 7 takes the ring clock. The group that
# crosses a strip's edge is cut there by x, which costs no hold path because
# the two parts end and start chains.
set core_groups [lsort -integer -index 0 [lmap flops [dict values [dict get $leaves clk]] {reorder_group $flops}]]
set core_count 0
foreach group $core_groups {
  incr core_count [llength [lindex $group 2]]
}
set strips {}
set strip {}
set taken 0
set chain 0
foreach group $core_groups {
  set flops [lsort -integer -index 1 [lindex $group 2]]
  while {$chain < 6 && $taken + [llength $flops] > ($chain + 1) * $core_count / 7} {
    set need [expr {($chain + 1) * $core_count / 7 - $taken}]
    if {$need > 0} {
      lappend strip [reorder_group [lrange $flops 0 [expr {$need - 1}]]]
      set flops [lrange $flops $need end]
      incr taken $need
    }
    lappend strips $strip
    set strip {}
    incr chain
  }
  if {[llength $flops] > 0} {
    lappend strip [reorder_group $flops]
    incr taken [llength $flops]
  }
}
lappend strips $strip
lappend strips [lmap flops [dict values [dict get $leaves ring_clk]] {reorder_group $flops}]
if {[llength $strips] != 8} {
  utl::error FLW 908 "scan reorder found [llength $strips] chains, not 8"
}

# Chain ends are found before any SI moves, because a flop can change chains
set sources {}
set gates {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend sources [reorder_scan_in_net $block $chain]
  lappend gates [reorder_scan_out_gate $block $chain]
}

set band [expr {10 * [$block getDbUnitsPerMicron]}]
set old_nets {}
set chain 0
foreach strip $strips source $sources gate $gates {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set order {}
  foreach group [reorder_groups $strip $band] {
    set flops [reorder_within [lindex $group 2] $x $y]
    lappend order {*}$flops
    lassign [[lindex $flops end] getLocation] x y
  }

  # A chain must not end on a synchronizer's first stage, which could be
  # metastable when the chain is unloaded.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} {
      break
    }
  }
  set tail [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $tail]]

  # Old scan nets are kept, and the buffers that repair put on them
  # are removed below once they drive nothing.
  set previous $source
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      $si disconnect
      lappend old_nets [$old getName]
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set gate_input [$gate findITerm A]
  lappend old_nets [[$gate_input getNet] getName]
  $gate_input disconnect
  $gate_input connect $previous

  # The gate follows the new last flop, and the detailed placement at the
  # end of the tree stage legalizes it.
  $gate setLocation {*}[$tail getLocation]
  $gate setPlacementStatus PLACED
  puts "Scan chain $chain reordered: [llength $order] flops in [llength $strip] leaf groups, last [$tail getName]"
  incr chain
}

# Buffers left without loads
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
puts "Scan reorder: buffers removed from old scan nets: $removed"

# Clock-gate SE pins
# The tree stage clones clock gates after the stitch built the scan_en tree,
# and each clone's SE joins its original's leaf wherever the clone is placed
# (57 loads on one leaf and 494 ps at SS in a trial). Every gate's SE is
# moved to the nearest leaf buffer of that tree.
set scan_en_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_1_* [$inst getName]]} {
    lappend scan_en_leaves [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
  }
}
set moved 0
if {[llength $scan_en_leaves] > 0} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance -1
    foreach leaf $scan_en_leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $best} {
      $enable disconnect
      $enable connect $best
      incr moved
    }
  }
}
puts "Clock-gate SE pins moved to a nearer scan_en leaf: $moved, over [llength $scan_en_leaves] leaves"
