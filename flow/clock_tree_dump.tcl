# Clock tree of clk as a CSV, for the clock tree picture

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set dump [open $::env(CLOCK_DUMP) w]
puts $dump "kind,name,master,x,y,width,height,parent"

set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_row {kind name master box parent} {
  set micron $::micron
  return [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%s" $kind $name $master \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {([$box xMax] - [$box xMin]) / $micron}] [expr {([$box yMax] - [$box yMin]) / $micron}] $parent]
}

# Outlines
puts $dump [box_row die [$block getName] {} [$block getDieArea] {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $dump [box_row macro [$inst getName] [[$inst getMaster] getName] [$inst getBBox] {}]
  }
}

set port [$block findBTerm clk]
puts $dump [box_row port clk {} [$port getBBox] {}]

# Walk from the port, one net at a time
# A cell reached on a clock pin (USE CLOCK in the LEF) is a clock gate when
# its output reaches further clock pins, and a flop otherwise. Cells reached
# on any other pin are buffers and are walked through. Each cell is written
# at its clock input pin, which matters for the SRAMs.
set queue [list [list [$port getNet] clk]]
set counts {}
while {[llength $queue] > 0} {
  set queue [lassign $queue head]
  lassign $head net parent
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set outputs {}
    foreach out_pin [$inst getITerms] {
      if {[$out_pin isOutputSignal] && [$out_pin getNet] ne "NULL"} {
        lappend outputs [$out_pin getNet]
      }
    }
    if {[$master isBlock]} {
      set kind sram
    } elseif {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      set kind flop
      foreach out_net $outputs {
        foreach load [$out_net getITerms] {
          if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
            set kind gate
          }
        }
      }
    } else {
      set kind buffer
    }
    dict incr counts $kind
    lassign [$pin getAvgXY] found x y
    puts $dump [format "%s,%s,%s,%.3f,%.3f,0,0,%s" $kind [$inst getName] [$master getName] \
      [expr {$x / $micron}] [expr {$y / $micron}] $parent]
    if {$kind eq "buffer" || $kind eq "gate"} {
      foreach out_net $outputs {
        lappend queue [list $out_net [$inst getName]]
      }
    }
  }
}
close $dump
puts "Clock clk: $counts"
