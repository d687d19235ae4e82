# Timing of the placed design, with the worst paths sorted by unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1

# Failing endpoints by start and end unit
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return "port $name"
}

set routes {}
set failing 0
set total 0.0
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max 0] {
  set route "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict incr routes $route
  incr failing
  set total [expr {$total + [get_property $path slack]}]
}
puts [format "Slow corner: %d failing endpoints, TNS %.1f ps" $failing $total]
puts "Failing endpoints at the slow corner by unit"
foreach {route count} [lsort -stride 2 -index 1 -integer -decreasing $routes] {
  puts [format "%6d  %s" $count $route]
}

set cells [llength [get_cells *]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set slvt 0
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr standard
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Cells %d (%d without taps and macros), cell area %.1f um2, SLVT %.1f%%" \
  $cells $standard $area [expr {100.0 * $slvt / $standard}]]
report_design_area
