# Core outline and utilization, at the floorplan and at the end

set aspect_target 1.5
set aspect_tolerance 0.01
set utilization_target 54.0
set utilization_tolerance 1.0
set misses {}

# Physical-only cells (taps, fillers, decaps) have no signal pin
proc physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Core area and the area of every cell with a signal pin, macros included
proc utilization {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical $master]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set width [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  set percent [expr {100 * $cells / (double([$core dx]) * [$core dy])}]
  odb::dbDatabase_destroy $db
  return [list $width $height $percent]
}

foreach name {CHECK_FLOORPLAN_ODB CHECK_FINAL_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "MISS $name is not set or names no file"
    puts "Outline check failed"
    exit 1
  }
}

# Starting floorplan
# The flops are counted at their scan size, because the scan swap runs at
# the end of the floorplan step.
lassign [utilization $::env(CHECK_FLOORPLAN_ODB)] width height start
set aspect [expr {$height / $width}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  lappend misses [format "core aspect (height to width) is %.3f, not %.2f +/- %.2f" $aspect $aspect_target $aspect_tolerance]
}
if {abs($start - $utilization_target) > $utilization_tolerance} {
  lappend misses [format "starting utilization is %.1f%%, not %.0f%% +/- %.0f" $start $utilization_target $utilization_tolerance]
}

# Final database, over its own core
lassign [utilization $::env(CHECK_FINAL_ODB)] final_width final_height final

foreach line $misses {
  puts "MISS $line"
}
set verdict [expr {[llength $misses] ? "failed" : "passed"}]
puts [format "Outline check %s: core %.3f x %.3f um, aspect %.3f, starting utilization %.1f%%, final %.1f%% in %.3f x %.3f um (%s)" \
  $verdict $width $height $aspect $start $final $final_width $final_height [file tail $::env(CHECK_FINAL_ODB)]]
exit [expr {[llength $misses] ? 1 : 0}]
