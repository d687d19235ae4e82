# Clock insertion delay and skew over the sinks of each clock

source [file join [file dirname [info script]] timing_setup.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set judged [expr {$corner eq "slow" && $clocks eq "propagated"}]

# Sinks are flop and SRAM clock pins. A clock gate's clock pin is a node of
# the tree, so it is listed apart and not judged.
set sinks {}
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind sram
    set pin_name clk
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
    set pin_name CLK
  } elseif {[$master isSequential]} {
    set kind flop
    set pin_name CLK
  } else {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend unclocked "[$inst getName]/$pin_name"
    continue
  }
  set clock_names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clock_names] != 1} {
    lappend unclocked "[$inst getName]/$pin_name ([llength $clock_names] clocks)"
    continue
  }
  dict lappend sinks [lindex $clock_names 0] [list $pin $kind]
}

report_worst_slack -max
set misses {}
set figures {}
foreach name $unclocked {
  lappend misses "$name has no single clock"
}

# Early and late arrival of the rising edge at each sink
puts [format "%-9s %-5s %6s %9s %9s %9s %9s %9s" Clock Kind Sinks "Early min" "Late min" "Late max" Spread Skew]
dict for {clock entries} $sinks {
  set by_kind {}
  foreach entry $entries {
    lassign $entry pin kind
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend misses "[get_full_name $pin]: no arrival ($early, $late)"
      continue
    }
    dict lappend by_kind $kind [list $early $late [get_full_name $pin]]
    if {$kind ne "gate"} {
      dict lappend by_kind sinks [list $early $late [get_full_name $pin]]
    }
  }
  if {![dict exists $by_kind sinks]} {
    lappend misses "$clock: no sink has an arrival"
    continue
  }
  foreach kind {flop sram sinks gate} {
    if {![dict exists $by_kind $kind]} {
      continue
    }
    set rows [dict get $by_kind $kind]
    set early_min [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
    set late_min [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    set late_max [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
    puts [format "%-9s %-5s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $rows] \
      $early_min $late_min $late_max [expr {$late_max - $late_min}] [expr {$late_max - $early_min}]]
  }

  # The latest and earliest sinks by name
  set rows [dict get $by_kind sinks]
  set latest [lindex [lsort -real -decreasing -index 1 $rows] 0]
  set earliest [lindex [lsort -real -index 0 $rows] 0]
  set insertion [lindex $latest 1]
  set skew [expr {[lindex $latest 1] - [lindex $earliest 0]}]
  puts [format "%s latest sink %s at %.1f ps, earliest %s at %.1f ps" $clock \
    [lindex $latest 2] [lindex $latest 1] [lindex $earliest 2] [lindex $earliest 0]]
  dict set figures $clock [list $insertion $skew [llength $rows]]
  if {$judged && $insertion > $insertion_limit} {
    lappend misses [format "%s: insertion delay %.1f ps at %s, over %.0f ps" $clock $insertion [lindex $latest 2] $insertion_limit]
  }
  if {$judged && $skew > $skew_limit} {
    lappend misses [format "%s: skew %.1f ps from %s (early %.1f ps) to %s (late %.1f ps), over %.0f ps" $clock $skew \
      [lindex $earliest 2] [lindex $earliest 0] [lindex $latest 2] [lindex $latest 1] $skew_limit]
  }
}

foreach clock {clk ring_clk} {
  if {![dict exists $sinks $clock]} {
    lappend misses "$clock reaches no sink"
  }
}
if {$clocks ne "propagated"} {
  lappend misses "clocks are $clocks, so the limits are not judged"
}

foreach line $misses {
  puts "MISS $line"
}
set summary {}
dict for {clock values} $figures {
  lassign $values insertion skew count
  lappend summary [format "%s %d sinks, insertion %.1f ps, skew %.1f ps" $clock $count $insertion $skew]
}
set verdict [expr {[llength $misses] ? "failed" : ($judged ? "passed" : "measured")}]
puts "Clock tree check $verdict at $corner: [join $summary {; }]"
exit [expr {[llength $misses] ? 1 : 0}]
