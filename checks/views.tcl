# Hand-off views read back, one step a session (VIEWS_STEP)

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set figures $::env(VIEWS_FIGURES)
set misses {}

# Figures of every port: kind (setup, hold, output), port, clock, rise and fall
proc port_figures {measure {early 0}} {
  set lines {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [lsort [lmap pin [all_inputs] {get_full_name $pin}]] {
    if {$port in $clock_ports} {
      continue
    }
    foreach {kind min_max} {setup max hold min} {
      set row [$measure input $port $kind $min_max]
      if {$row ne ""} {
        lappend lines $row
      }
    }
  }
  foreach port [lsort [lmap pin [all_outputs] {get_full_name $pin}]] {
    set kinds {output max}
    if {$early} {
      lappend kinds early min
    }
    foreach {kind min_max} $kinds {
      set row [$measure output $port $kind $min_max]
      if {$row ne ""} {
        lappend lines $row
      }
    }
  }
  return $lines
}

# Worst path from or to a port for each edge of the port, as write_timing_model
# takes it: the check margin less the capture clock's latency for an input,
# and the arrival after the launch edge for an output. Like the model, hold
# keeps the largest margin. An early output keeps the earliest arrival.
proc block_measure {direction port kind min_max} {
  set values {}
  set clock ""
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max \
        -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $min_max \
        -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      set path [$end path]
      set start [$path start_path]
      if {$direction eq "input"} {
        set target [$end target_clk_edge]
        if {$target eq "NULL"} {
          continue
        }
        set data [expr {[$end data_arrival_time] - [$start arrival]}]
        set latency [$end target_clk_delay]
        if {$min_max eq "max"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        set end_clock [get_name [$end target_clk]]
      } else {
        set value [$end data_arrival_time]
        set end_clock [get_name [get_property $end startpoint_clock]]
      }
      if {$worst eq "" || ($kind eq "early" ? $value < $worst : $value > $worst)} {
        set worst $value
        set clock $end_clock
      }
    }
    lappend values $worst
  }
  if {[lindex $values 0] eq "" && [lindex $values 1] eq ""} {
    return ""
  }
  return [list $kind $port $clock {*}[lmap value $values {expr {$value eq "" ? "" : [sta::time_sta_ui $value]}}]]
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

if {$step eq "block"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEWS_ODB)
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $views/work/mecc_model.sdc
  set_propagated_clock [all_clocks]

  read_spef $views/mecc_$corner.spef

  # write_timing_model sets the derates aside, so the block is timed
  # without them too
  foreach early_late {early late} {
    set_timing_derate -$early_late 1.0 -cell_delay
    set_timing_derate -$early_late 1.0 -net_delay
    set_timing_derate -$early_late 1.0 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
  }
  report_parasitic_annotation

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set signal_instances 0
  foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_instances
        break
      }
    }
  }
  set lines [list \
    [list die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
    [list instances [llength [$block getInsts]] $signal_instances]]

  # Abstract: size, and every pin where the block has it
  if {$::env(VIEWS_LEF_CHECK)} {
    read_lef $views/mecc.lef
    set master [[ord::get_db] findMaster mecc]
    if {$master eq "NULL"} {
      lappend misses "mecc.lef holds no macro mecc"
    } else {
      if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        lappend misses [format "LEF size %.3f x %.3f um, die %.3f x %.3f um" \
          [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
          [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
      }
      set checked 0
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
          lappend misses "LEF has no pin $name"
          continue
        }
        set found 0
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            foreach mpin [$mterm getMPins] {
              foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq [$box getTechLayer]
                    && [$geometry xMin] <= [$box xMax] - [$die xMin] && [$geometry xMax] >= [$box xMin] - [$die xMin]
                    && [$geometry yMin] <= [$box yMax] - [$die yMin] && [$geometry yMax] >= [$box yMin] - [$die yMin]} {
                  set found 1
                }
              }
            }
          }
        }
        if {!$found} {
          lappend misses "LEF pin $name does not cover the block's pin"
        }
        incr checked
      }
      if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        lappend misses "LEF has [llength [$master getMTerms]] pins, the block [llength [$block getBTerms]]"
      }
      puts [format "LEF: %.3f x %.3f um, %d pins checked" [expr {double([$master getWidth]) / $dbu}] \
        [expr {double([$master getHeight]) / $dbu}] $checked]
    }
  }

  foreach line [port_figures block_measure 1] {
    lappend lines [concat port $line]
  }

  # Outputs again at the specification's 4 fF. The SPEF is read once more,
  # because OpenSTA misses a set_load on a net that already has parasitics.
  set_load 4 [all_outputs]
  read_spef $views/mecc_$corner.spef
  foreach port [lsort [lmap pin [all_outputs] {get_full_name $pin}]] {
    set row [block_measure output $port loaded max]
    if {$row ne ""} {
      lappend lines [concat port $row]
    }
  }
  write_lines $figures $lines
  puts "Block figures at $corner: [llength $lines] lines in $figures"
}

if {$step eq "model"} {
  read_liberty $views/mecc_$corner.lib
  set cell [lindex [get_lib_cells */mecc] 0]
  if {$cell eq ""} {
    puts "MISS mecc_$corner.lib holds no cell mecc"
    exit 1
  }

  # One-instance wrapper with the model's ports
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set bits {}
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend bits $index
      }
      set first_bit [get_lib_pins "*/mecc/$name\[[lindex $bits 0]\]"]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    } else {
      set first_bit [get_lib_pins */mecc/$name]
      set range ""
    }
    lappend names $name
    lappend declarations "  [get_property $first_bit direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $::env(VIEWS_WORK)/mecc_wrapper_$corner.v
  write_lines $wrapper [concat \
    [list "module mecc_wrapper ([join $names {, }]);"] \
    $declarations [list "  mecc u_mecc (" [join $connections ",\n"] "  );" endmodule]]
  read_verilog $wrapper
  link_design mecc_wrapper

  # Each port on its clock in the block
  set block_rows {}
  set port_clock {}
  foreach line [read_lines $figures] {
    if {[lindex $line 0] eq "die" || [lindex $line 0] eq "instances"} {
      continue
    }
    lassign $line - kind port clock rise fall
    dict set block_rows "$kind $port" [list $clock $rise $fall]
    dict set port_clock $port $clock
  }
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]

  # With ideal clocks OpenSTA takes the model's clock-tree path out of its
  # clock-to-output arcs, so the wrapper's clocks are propagated as at the top.
  set_propagated_clock [all_clocks]
  foreach port [lmap pin [all_inputs] {get_full_name $pin}] {
    if {$port in {clk ring_clk}} {
      continue
    }
    set clock clk
    if {[dict exists $port_clock $port]} {
      set clock [dict get $port_clock $port]
    }
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach port [lmap pin [all_outputs] {get_full_name $pin}] {
    set clock clk
    if {[dict exists $port_clock $port]} {
      set clock [dict get $port_clock $port]
    }
    set_output_delay 0 -clock $clock [get_ports $port]
  }

  # No load on the outputs, as in the block, then the specification's 4 fF
  set model_rows {}
  foreach line [port_figures block_measure] {
    lassign $line kind port clock rise fall
    dict set model_rows "$kind $port" [list $clock $rise $fall]
  }
  set_load 4 [all_outputs]
  foreach port [lsort [lmap pin [all_outputs] {get_full_name $pin}]] {
    set row [block_measure output $port loaded max]
    if {$row ne ""} {
      lassign $row kind port clock rise fall
      dict set model_rows "$kind $port" [list $clock $rise $fall]
    }
  }

  # Model against block
  set tolerance $::env(VIEWS_TOLERANCE_PS)
  set worst {}
  set compared 0
  # The model has one clock-to-output arc, the latest path, so the top sees
  # each output change no earlier than that. The gap to the earliest path is
  # printed and not judged. So is the difference at 4 fF, where OpenSTA
  # extends the arc along the output driver's table.
  set early_gap {}
  set loaded_worst {}
  foreach key [lsort -unique [concat [dict keys $block_rows] [dict keys $model_rows]]] {
    lassign $key kind port
    if {$kind eq "loaded"} {
      if {[dict exists $model_rows $key] && [dict exists $block_rows $key]} {
        lassign [dict get $block_rows $key] - block_rise block_fall
        lassign [dict get $model_rows $key] - model_rise model_fall
        foreach block_value [list $block_rise $block_fall] model_value [list $model_rise $model_fall] {
          if {$block_value ne "" && $model_value ne ""
              && ($loaded_worst eq "" || abs($model_value - $block_value) > abs([lindex $loaded_worst 0]))} {
            set loaded_worst [list [expr {$model_value - $block_value}] $port $model_value $block_value]
          }
        }
      }
      continue
    }
    if {$kind eq "early"} {
      if {[dict exists $model_rows "output $port"]} {
        lassign [dict get $block_rows $key] - early_rise early_fall
        lassign [dict get $model_rows "output $port"] - model_rise model_fall
        foreach early_value [list $early_rise $early_fall] model_value [list $model_rise $model_fall] {
          if {$early_value ne "" && $model_value ne ""
              && ($early_gap eq "" || $model_value - $early_value > [lindex $early_gap 0])} {
            set early_gap [list [expr {$model_value - $early_value}] $port $model_value $early_value]
          }
        }
      }
      continue
    }
    if {![dict exists $model_rows $key]} {
      lappend misses "$kind $port: in the block, not in the model"
      continue
    }
    if {![dict exists $block_rows $key]} {
      lappend misses "$kind $port: in the model, not in the block"
      continue
    }
    lassign [dict get $block_rows $key] block_clock block_rise block_fall
    lassign [dict get $model_rows $key] model_clock model_rise model_fall
    if {$block_clock ne $model_clock} {
      lappend misses "$kind $port: clock $model_clock in the model, $block_clock in the block"
    }
    foreach edge {rise fall} block_value [list $block_rise $block_fall] model_value [list $model_rise $model_fall] {
      if {($block_value eq "") != ($model_value eq "")} {
        lappend misses "$kind $port $edge: '$model_value' in the model, '$block_value' in the block"
        continue
      }
      if {$block_value eq ""} {
        continue
      }
      incr compared
      set difference [expr {$model_value - $block_value}]
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $edge $model_value $block_value]
      }
      if {abs($difference) > $tolerance} {
        lappend misses [format "%s %s %s: %.1f ps in the model, %.1f ps in the block" $kind $port $edge $model_value $block_value]
      }
    }
  }
  puts [format "%-7s %-26s %-5s %10s %10s %10s" Kind "Worst port" Edge Model Block Difference]
  dict for {kind row} $worst {
    lassign $row difference port edge model_value block_value
    puts [format "%-7s %-26s %-5s %10.1f %10.1f %10.1f" $kind $port $edge $model_value $block_value $difference]
  }
  if {$loaded_worst ne ""} {
    puts [format "Outputs at 4 fF: model less block at most %.1f ps at %s (%.1f ps in the model, %.1f ps in the block)" \
      {*}$loaded_worst]
  }
  if {$early_gap ne ""} {
    puts [format "Earliest output against the model: %.1f ps earlier at %s (%.1f ps in the model, %.1f ps earliest path)" \
      {*}$early_gap]
  }
  puts "Model at $corner: $compared values compared, [dict size $model_rows] figures from the model, [dict size $block_rows] from the block"
}

# Netlist view with the constraints of one mode, as a top times it flat
if {$step eq "netlist"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/mecc.v
  link_design mecc
  read_sdc $views/mecc_$::env(VIEWS_MODE).sdc
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {clk ring_clk}} {
    lappend misses "mode $::env(VIEWS_MODE): clocks $clocks, not clk and ring_clk"
  }
  puts [format "Netlist in mode %s: %d cells, clocks %s, worst setup %.1f ps and hold %.1f ps without parasitics" \
    $::env(VIEWS_MODE) [llength [get_cells *]] $clocks \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Ten misses of each kind at most
set count {}
foreach line $misses {
  set kind [lindex $line 0]
  dict incr count $kind
  if {[dict get $count $kind] <= 10} {
    puts "MISS $line"
  }
}
if {[llength $misses]} {
  dict for {kind number} $count {
    if {$number > 10} {
      puts "MISS and [expr {$number - 10}] more of kind $kind"
    }
  }
}
exit [expr {[llength $misses] ? 1 : 0}]
