# Floorplan and scan targets on the placed design and the flow settings

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
}

# Settings
set settings {}
set file [open $::env(FLOOR_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    miss "settings: $name is not set"
    return ""
  }
  return [dict get $settings $name]
}

if {[setting MAX_ROUTING_LAYER] ne "M7"} {
  miss "settings: MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7"
}
dict for {name value} $settings {
  if {$name ne "MAX_ROUTING_LAYER" && ([string match *ROUTING_LAYER* $name] || [string match IO_PLACER_* $name])} {
    if {[regexp {^M(\d+)$} $value -> level] && $level > 7} {
      miss "settings: $name routes signals on $value, above M7"
    }
  }
}
set target_utilization [setting MECC_CORE_UTILIZATION]
set target_aspect [setting MECC_CORE_ASPECT]
if {$target_utilization ne "" && abs($target_utilization - 54) > 2} {
  miss "settings: MECC_CORE_UTILIZATION is $target_utilization, not 54 +/- 2"
}
if {$target_aspect ne "" && abs($target_aspect - 1.5) > 0.05} {
  miss "settings: MECC_CORE_ASPECT is $target_aspect, not 1.5 +/- 0.05"
}

# Starting floorplan
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOOR_START)
set start [[$start_db getChip] getBlock]
set dbu [$start getDbUnitsPerMicron]
set core [$start getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set aspect [expr {double([$core dy]) / [$core dx]}]
set used 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $used / $core_area}]
if {abs($aspect - 1.5) > 0.05} {
  miss [format "floorplan: core aspect is %.3f, not 1.5 +/- 0.05" $aspect]
}
if {abs($utilization - 54) > 2} {
  miss [format "floorplan: starting utilization is %.1f%%, not 54%% +/- 2" $utilization]
}
puts [format "Core %.2f x %.2f um, aspect %.3f, starting utilization %.1f%%" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect $utilization]

# Placed design
read_db $::env(FLOOR_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

# Macros
set orientations {wm0 MY wm1 MY rr0 MY rr1 MY raw0 R0 raw1 R0 raw2 R0 map R0 wear R0}
set halo [expr {round(2 * $dbu)}]
set clearance [expr {round(8 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set role ""
  foreach {candidate orient} $orientations {
    if {[regexp "(^|/)u_${candidate}/" $name]} {
      set role $candidate
      if {[$inst getOrient] ne $orient} {
        miss "macro: $name is [$inst getOrient], not $orient"
      }
    }
  }
  if {$role eq ""} {
    miss "macro: $name has no place in the floorplan"
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    miss "macro: $name is off the placement grid"
  }

  set instance_halo [$inst getHalo]
  if {$instance_halo eq "NULL" || [$instance_halo xMin] < $halo || [$instance_halo yMin] < $halo || \
      [$instance_halo xMax] < $halo || [$instance_halo yMax] < $halo} {
    miss "macro: $name has no 2 um halo"
  }

  # Pin edge, blockage and clearance
  if {[$inst getOrient] eq "MY"} {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  } else {
    set front [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $front front_x1 front_y1 front_x2 front_y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set partial [expr {[$blockage isSoft] || [$blockage getMaxDensity] < 100}]
    if {$partial && [$area xMin] <= $front_x1 && [$area xMax] >= $front_x2 && \
        [$area yMin] <= $front_y1 && [$area yMax] >= $front_y2} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "macro: $name has no soft or partial blockage along its pin edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $front_x2 && [$other_box xMax] > $front_x1 && \
        [$other_box yMin] < $front_y2 && [$other_box yMax] > $front_y1} {
      miss "macro: [$other getName] stands within 8 um of the pins of $name"
    }
  }
}
if {[llength $macros] != 9} {
  miss "macro: [llength $macros] macros placed, not 9"
}

# Ports
set edges {
  host_* west clk west rst_n west
  media_* east
  ring_* north
  test_mode south scan_en south scan_in* south scan_out* south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  set wanted ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    continue
  }
  if {$edge ne $wanted} {
    miss "port: $name is on the $edge edge, not $wanted"
  }
}

# Scan chains
# A chain is followed from its scan input through buffers, SI to QN, to its
# scan output, which it reaches through an AND with scan_en. Every flop must
# be on exactly one chain, with one clock.
proc scan_out_gate {inst iterm} {
  if {![regexp {^AND2} [[$inst getMaster] getName]]} {
    return 0
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  return [expr {[clock_source [[$inst findITerm $other] getNet]] eq "scan_en"}]
}

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] || [scan_out_gate $inst $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          return [clock_source [$input getNet]]
        }
      }
    }
  }
  return ""
}

set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flop_count
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    miss "scan: [$inst getName] is a $master, not a scan flop"
  }
}

set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted_clock [expr {$chain == 7 ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        set flop [$load getInst]
        set clock [clock_source [[$flop findITerm CLK] getNet]]
        if {$clock ne $wanted_clock} {
          miss "scan: chain $chain holds [$flop getName] on $clock"
        }
        incr length
        set last $flop
        set next [[$flop findITerm QN] getNet]
      }
    }
    if {$ended || $length > $flop_count} {
      break
    }
    set net $next
  }
  if {!$ended} {
    miss "scan: chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length == 0} {
    miss "scan: chain $chain is empty"
  } elseif {[string match *first_stage* [$last getName]]} {
    miss "scan: chain $chain ends on a synchronizer's first stage ([$last getName])"
  }
  incr on_chains $length
  puts "Chain $chain: $length flops on $wanted_clock"
}
if {$on_chains != $flop_count} {
  miss "scan: $on_chains of $flop_count scan flops are on chains"
}

foreach line $misses {
  puts "MISS $line"
}
if {[llength $misses] > 0} {
  puts "Floorplan check failed"
  exit 1
}
puts "Floorplan check passed"
