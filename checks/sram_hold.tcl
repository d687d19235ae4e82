# Hold slack at every SRAM input, and the SRAM clock pins against the flops

source [file join [file dirname [info script]] timing_setup.tcl]

set judged [expr {$corner eq "fast" && $clocks eq "propagated"}]
report_worst_slack -min
set misses {}

# Mean arrival of the core-clock flops, midway between early and late
set flop_times {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clock_names eq "clk"} {
    lappend flop_times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
}
if {[llength $flop_times] == 0} {
  puts "MISS no flop is clocked by clk"
  exit 1
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]

# Unused data bits are tied off and have no path to check
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Every input of every macro but its clock
set tied_pins 0
puts [format "%-28s %-17s %5s %10s %10s %-26s %9s" Macro Master Pins "Hold (ps)" "Unmet" "Worst pin" "Clock off"]
set worst ""
set pins_seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [sta::find_pin "$name/clk"]
  set clock_mid [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
  set macro_worst ""
  set macro_pin ""
  set count 0
  set unmet 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin [sta::find_pin "$name/$pin_name"]
    set slack [get_property $pin slack_min]
    incr count
    if {![string is double -strict $slack] || $slack > 1e20} {
      if {[tied $iterm]} {
        incr tied_pins
      } else {
        lappend misses "$name/$pin_name has no hold check"
      }
      continue
    }
    if {$slack < 0} {
      incr unmet
    }
    if {$macro_worst eq "" || $slack < $macro_worst} {
      set macro_worst $slack
      set macro_pin $pin_name
    }
  }
  incr pins_seen $count
  if {$macro_worst eq ""} {
    lappend misses "$name: no input has a hold check"
    continue
  }
  puts [format "%-28s %-17s %5d %10.1f %10d %-26s %9.1f" $name [$master getName] $count $macro_worst \
    $unmet $macro_pin [expr {$clock_mid - $flop_mean}]]
  if {$worst eq "" || $macro_worst < [lindex $worst 0]} {
    set worst [list $macro_worst "$name/$macro_pin"]
  }
  if {$judged && $macro_worst < 0} {
    lappend misses [format "%s: hold slack %.1f ps at %s, %d pins below 0" $name $macro_worst $macro_pin $unmet]
  }
}
if {$worst eq ""} {
  lappend misses "no SRAM input has a hold check"
  set worst {0 none}
}
if {$clocks ne "propagated"} {
  lappend misses "clocks are $clocks, so hold is not judged"
}

foreach line $misses {
  puts "MISS $line"
}
set verdict [expr {[llength $misses] ? "failed" : ($judged ? "passed" : "measured")}]
puts [format "SRAM hold check %s at %s: %d inputs (%d tied off), worst hold slack %.1f ps at %s (limit 0), flop mean clock arrival %.1f ps" \
  $verdict $corner $pins_seen $tied_pins {*}$worst $flop_mean]
exit [expr {[llength $misses] ? 1 : 0}]
