# Share of SLVT standard cells

set limit 35.0
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "MISS CHECK_ODB is not set or names no file"
  puts "SLVT check failed"
  exit 1
}
read_db $::env(CHECK_ODB)

# Standard cells with a signal pin count, macros and physical-only cells
# (taps, fillers, decaps) do not.
set counts {LVT 0 RVT 0 SLVT 0}
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} {dict incr counts SLVT}
    {_ASAP7_75t_L$} {dict incr counts LVT}
    {_ASAP7_75t_R$} {dict incr counts RVT}
    default {lappend unknown [$master getName]}
  }
}

set misses {}
foreach name [lsort -unique $unknown] {
  lappend misses "$name has no ASAP7 threshold suffix"
}
set total [tcl::mathop::+ {*}[dict values $counts] [llength $unknown]]
if {$total == 0} {
  puts "MISS no standard cells in [file tail $::env(CHECK_ODB)]"
  puts "SLVT check failed"
  exit 1
}
dict for {flavor count} $counts {
  puts [format "%-5s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set with_physical [expr {100.0 * [dict get $counts SLVT] / ($total + $physical)}]
if {$share > $limit} {
  lappend misses [format "SLVT share %.1f%% is over %.0f%%" $share $limit]
}

foreach line $misses {
  puts "MISS $line"
}
set verdict [expr {[llength $misses] ? "failed" : "passed"}]
puts [format "SLVT check %s: %d of %d standard cells are SLVT, %.1f%% (limit %.0f%%; %.1f%% with %d taps, fillers and decaps) in %s" \
  $verdict [dict get $counts SLVT] $total $share $limit $with_physical $physical [file tail $::env(CHECK_ODB)]]
exit [expr {[llength $misses] ? 1 : 0}]
