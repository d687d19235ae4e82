# Clock-gate cloning ahead of the tree

# Synthesis gives one clock gate to each enable, however many flops share it,
# and the tree builder then hangs several buffer levels below a large gate.
# That makes the gate's clock pin early against its own flops and takes the
# difference from the enable path. We clone every gate with more than
# MECC_CLOCK_GATE_MAX_FLOPS sinks into groups cut by location, each gate
# placed at the centre of its group, so the tree below a gate stays shallow.
proc mecc_split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [mecc_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [mecc_split_sinks [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set limit $::env(MECC_CLOCK_GATE_MAX_FLOPS)
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      lappend sinks [list $pin [list $x $y]]
    }
  }
  set groups [mecc_split_sinks $sinks $limit]
  if {[llength $groups] == 1} {
    continue
  }

  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin_name {CLK ENA SE} {
        [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [lindex $sink 1] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement
puts "Clock gates: [llength $gates], clones added: $clones"
