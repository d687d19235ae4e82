# Procedures shared by the ECO stages

source $::env(MECC_ROOT)/flow/corner_timing.tcl

# Each cell's footprint, location and signal nets, to find what repair changed
# The LVT, RVT and SLVT versions of a cell differ only in their implant
# layers, so a cell that repair only moved to another Vt keeps its place
# and its wires.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    dict set states [$inst getName] \
      [list $footprint [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

proc destroy_wire {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router ends at its last pass even with violations left, and once a
# route had stopped with DRT-1231 in the same session the next one did so
# with 7,065 (runs/14-release.rst). A round fails on any violation in the
# router's report, and on a missing report.
proc check_route_violations {report} {
  if {![file exists $report]} {
    error "ECO route: no violation report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$count > 0} {
    error "ECO route: $count violations left in $report"
  }
  puts "ECO route: 0 violations in [file tail $report]"
}

# The router can stop with DRT-1231 (a pin without access point) on a net
# that the ECO never touched. In release run 3 (runs/14-release.rst) it
# stopped so on the SI pins of three flops that no changed cell adjoined.
# Each SI pin of SDFHx1 has an M2 shape, and on each of the three the base
# route's M2 wire of the pin's own net crossed a gcell line inside that
# shape, with every access point of the pin on the other side of the line.
# A routing worker whose edge lies on that line then holds the wire's end on
# the pin but none of its access points, and stops. A detailed_route run
# again in the same session starts from the stopped run's state: there it
# stayed at 7,065 violations. So each stop ends the session. The stopped pins
# are appended to the stage's list of stops, and the make recipe starts the
# routing session again from the database written before the route, with
# the wires of the stopped pins' nets removed.
proc stops_file {stem} {
  return $::env(RESULTS_DIR)/${stem}_stops.txt
}

proc route_changes {stem} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$arguments} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    check_route_violations $::env(REPORTS_DIR)/${stem}_drc.rpt
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$pins ne ""} {
    set file [open [stops_file $stem] a]
    foreach {line pin} $pins {
      puts $file $pin
    }
    close $file
  }
  error $message
}

# The wires of the nets on the pins that earlier routing sessions of the
# stage stopped on
proc remove_stopped_wires {stem} {
  set file [stops_file $stem]
  if {![file exists $file]} {
    return
  }
  set block [ord::get_db_block]
  set handle [open $file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO route: stopped pin $pin is not in the database"
    }
    set net [$iterm getNet]
    puts "ECO route: DRT-1231 earlier on $pin, the wire of [$net getName] is removed"
    destroy_wire $net
  }
}

proc layer_name {layer} {
  if {$layer eq "NULL"} {
    return ""
  }
  return [$layer getName]
}

# M2 segments and points of a net's wire, each as {layer xa ya xb yb}
proc m2_wire_pieces {wire} {
  set pieces {}
  if {![info exists ::m2_decoder]} {
    set ::m2_decoder [odb::dbWireDecoder]
  }
  set decoder $::m2_decoder
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [layer_name [$decoder getLayer]]
      set last ""
      if {$op == $odb::dbWireDecoder_JUNCTION} {
        catch {set last [$decoder getPoint]}
      }
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [layer_name [$decoder getLayer]]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer eq "M2"} {
        if {$last ne ""} {
          lappend pieces [list {*}$last {*}$point]
        } else {
          lappend pieces [list {*}$point {*}$point]
        }
      }
      set last $point
    }
  }
  return $pieces
}

# Nets whose wire meets one of their own pins' M2 shapes on a gcell line.
# That is the pattern of release run 3's three stops (see route_changes):
# all three were among the 73 nets that this scan found in that run's
# routed base. Routed again from their guides, such nets seldom come back
# in the same form, so the routing stage removes their wires first. Clock
# nets keep theirs, so that the tree's wiring stands; a stop on one is
# handled as any other stop.
proc gcell_line_pin_nets {} {
  set block [ord::get_db_block]
  set lines [lsort -integer [[$block getGCellGrid] getGridX]]
  set shapes {}
  set pieces {}
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $shapes $name]} {
      set terms {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "M2"} {
              dict lappend terms [$mterm getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      dict set shapes $name $terms
    }
    set terms [dict get $shapes $name]
    if {$terms eq ""} {
      continue
    }
    lassign [$inst getLocation] ox oy
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    dict for {term boxes} $terms {
      set net [[$inst findITerm $term] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set net_name [$net getName]
      if {[dict exists $nets $net_name]} {
        continue
      }
      foreach box $boxes {
        lassign $box a b c d
        switch $orient {
          R0 {set x0 [expr {$ox + $a}]; set x1 [expr {$ox + $c}]; set y0 [expr {$oy + $b}]; set y1 [expr {$oy + $d}]}
          MX {set x0 [expr {$ox + $a}]; set x1 [expr {$ox + $c}]; set y0 [expr {$oy + $height - $d}]; set y1 [expr {$oy + $height - $b}]}
          MY {set x0 [expr {$ox + $width - $c}]; set x1 [expr {$ox + $width - $a}]; set y0 [expr {$oy + $b}]; set y1 [expr {$oy + $d}]}
          R180 {set x0 [expr {$ox + $width - $c}]; set x1 [expr {$ox + $width - $a}]; set y0 [expr {$oy + $height - $d}]; set y1 [expr {$oy + $height - $b}]}
          default {error "gcell_line_pin_nets: orientation $orient of [$inst getName]"}
        }
        set crossed {}
        foreach x $lines {
          if {$x >= $x0 && $x <= $x1} {
            lappend crossed $x
          }
        }
        if {$crossed eq ""} {
          continue
        }
        if {![dict exists $pieces $net_name]} {
          dict set pieces $net_name [m2_wire_pieces [$net getWire]]
        }
        foreach piece [dict get $pieces $net_name] {
          lassign $piece xa ya xb yb
          if {$ya < $y0 || $ya > $y1 || $yb < $y0 || $yb > $y1} {
            continue
          }
          foreach x $crossed {
            if {$x >= min($xa, $xb) && $x <= max($xa, $xb)} {
              dict set nets $net_name 1
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

proc remove_gcell_line_pin_wires {} {
  set block [ord::get_db_block]
  set names [gcell_line_pin_nets]
  foreach name $names {
    destroy_wire [$block findNet $name]
  }
  puts "ECO route: [llength $names] nets meet their pins' M2 shapes on a gcell line, their wires are removed"
}

# The end of a stage's edits: the changed nets' global routes, and the
# database written for the routing stage, which runs in a session of its own
proc write_for_route {stem} {
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
  write_db $::env(RESULTS_DIR)/${stem}_preroute.odb
}

# Wire RC of the Steiner estimates that the repair makes for the nets it
# changes, fitted to the routed base's extraction (flow/wire_rc.tcl)
proc use_fitted_wire_rc {} {
  source $::env(MECC_ROOT)/flow/wire_rc.tcl
  source $::env(MECC_ROOT)/flow/clock_wire.tcl
  foreach scene [sta::scenes] {
    puts [format "ECO signal wire RC at %s: %.4g ohm/m, %.4g F/m" $scene \
      [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
  }
}

# A SPEF is read for each corner. An edit stage reads one written by
# another session: extraction changes the database's wires (see
# route_and_write), and release run 5's first round, which extracted the
# routed base in its own session, wrote that into its database before the
# route, whose first pass then read 1.5 million violations.
proc read_corner_parasitics {spef} {
  if {![file exists $spef]} {
    error "No SPEF $spef: extract the database in a session that writes no database"
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Extraction at the end of a session, after its database is written
proc extract_and_read_parasitics {spef} {
  file delete $spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corner_parasitics $spef
}

# Routing of the changed nets, antennas, fill, and the result written with
# its timing after routing. The database is written ahead of the extraction,
# because extraction drops the router's patch shapes and joins each net's
# wire into long paths, which cost run 11's first ECOs their min-area and
# via-enclosure metal.
proc route_and_write {stem} {
  route_changes $stem
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    if {![check_antennas]} {
      break
    }
    repair_antennas
    route_changes $stem
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

  extract_and_read_parasitics $::env(RESULTS_DIR)/$stem.spef
  report_corner_timing after
}

# Hold uncertainty at the SRAM clock pins for a round's hold repair, in ps,
# from MECC_ECO_SRAM_HOLD_UNCERTAINTY; unset or empty keeps the SDC's 8 ps.
# Every SRAM input needs hold buffers, so the hold repair leaves each one
# near its margin, and a round's route moves wires that the round did not
# edit beside the SRAMs' pin edges: in release run 19 (runs/19-release-
# candidate.rst) two write-data pins that the last round left at +5.0 ps
# read -5.2 ps after its route, and a probe with 18 ps here left an
# unedited pin at -4.7 ps. Only the edit session sees this setting, so the
# round's own report after its route reads the SDC's.
proc set_sram_hold_uncertainty {} {
  if {![info exists ::env(MECC_ECO_SRAM_HOLD_UNCERTAINTY)]
      || $::env(MECC_ECO_SRAM_HOLD_UNCERTAINTY) eq ""} {
    return
  }
  set uncertainty $::env(MECC_ECO_SRAM_HOLD_UNCERTAINTY)
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins "[$inst getName]/clk"]
    }
  }
  if {$pins eq ""} {
    error "set_sram_hold_uncertainty: no SRAM clock pin"
  }
  set_clock_uncertainty -hold $uncertainty $pins
  puts "ECO hold uncertainty at [llength $pins] SRAM clock pins: $uncertainty ps"
}
