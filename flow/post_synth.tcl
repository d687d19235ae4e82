# Scan port constraints, then cells, flops, clock gates and area per unit

read_sdc $::env(MECC_SCAN_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit top
  regexp {^([^/]+)/} [$inst getName] -> unit
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  foreach key [list $unit total] {
    dict update counts $key entry {
      dict incr entry cells
      dict incr entry flops [regexp {^(DFF|SDF)} $name]
      dict incr entry gates [string match ICG* $name]
      dict incr entry area $area
    }
  }
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-18s %8s %8s %6s %10s" unit cells flops gates area_um2]
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $counts] total]] total] {
  set entry [dict get $counts $unit]
  puts $report [format "%-18s %8d %8d %6d %10.1f" $unit \
    [dict get $entry cells] [dict get $entry flops] [dict get $entry gates] [expr {double([dict get $entry area]) / $dbu / $dbu}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_units.txt]
