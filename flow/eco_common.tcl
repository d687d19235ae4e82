# Procedures shared by the ECO stages

# Worst slack, total negative slack and failing endpoints for each corner
proc report_corner_timing {stage} {
  foreach corner $::env(CORNERS) {
    foreach {check min_max} {setup max hold min} {
      set endpoints {}
      foreach path_end [find_timing_paths -corner $corner -path_delay $min_max \
          -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
      }
      puts [format "ECO %s %s %s: worst %.1f ps, total %.1f ps, %d endpoints failing" \
        $stage $corner $check \
        [sta::worst_slack -corner $corner -$min_max] \
        [sta::total_negative_slack -corner $corner -$min_max] \
        [dict size $endpoints]]
    }
  }
}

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

# Scan inputs beside the changed cells. The router can stop with DRT-1231
# (a pin without access point) on a net that repair never touched. In the
# release run of runs/14-release.rst it stopped so three times in one round,
# each on the SI pin of a flop, in the route's second or third pass. The
# nets on the SI pins of flops that touch a changed cell, or lie within two
# sites of it in its row, lose their wires ahead of the route, so that the
# router takes them from the start. This is not a cure: with it, the same
# round still stopped on two of the three pins, and only the third did not
# recur. Returns the nets' names.
proc neighbour_scan_nets {changed_names} {
  set block [ord::get_db_block]
  set reach 108
  set bucket 2000
  set buckets {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
      dict lappend buckets $x,[expr {[$box yMin] / $bucket}] $inst
    }
  }
  set nets {}
  foreach name $changed_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - 10}]
    set y1 [expr {[$box yMax] + 10}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket + 1} {incr by} {
        if {![dict exists $buckets $bx,$by]} {
          continue
        }
        foreach flop [dict get $buckets $bx,$by] {
          set fbox [$flop getBBox]
          if {[$fbox xMax] >= $x0 && [$fbox xMin] <= $x1 &&
              [$fbox yMax] >= $y0 && [$fbox yMin] <= $y1} {
            dict set nets [[[$flop findITerm SI] getNet] getName] 1
          }
        }
      }
    }
  }
  return [dict keys $nets]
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

# The router can stop with DRT-1231 on a pin next to a changed cell, on a
# net that repair never touched. Those nets lose their wires too, and the
# router runs again, up to five times.
proc route_changes {{stem 6_0_eco}} {
  set block [ord::get_db_block]
  set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      check_route_violations $::env(REPORTS_DIR)/${stem}_drc.rpt
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt == 6 || $pins eq ""} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      puts "DRT-1231 on [$net getName], its wire is removed"
      destroy_wire $net
    }
  }
}

# The final report's SPEF is read for each corner. Without one, the
# database is extracted here.
proc read_corner_parasitics {spef} {
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Routing of the changed nets, antennas, fill, and the result written with
# its timing after routing. The database is written ahead of the extraction,
# because extraction drops the router's patch shapes and joins each net's
# wire into long paths, which cost run 11's first ECOs their min-area and
# via-enclosure metal.
proc route_and_write {stem} {
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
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

  file delete $::env(RESULTS_DIR)/$stem.spef
  read_corner_parasitics $::env(RESULTS_DIR)/$stem.spef
  report_corner_timing after
}
