# Cells that an ECO added, moved or removed, against its budget

# Fill is placed again after every ECO, so it is left out of the count
proc cell_places {path} {
  if {![file exists $path]} {
    puts "MISS no database at $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set places {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $master]} {
      dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] $master]
    }
  }
  odb::dbDatabase_destroy $db
  return $places
}

set start [cell_places $::env(ECO_COUNT_START)]
set final [cell_places $::env(ECO_COUNT_FINAL)]
set budget $::env(ECO_COUNT_BUDGET)

set counts {added 0 moved 0 removed 0 resized 0}
dict for {name place} $final {
  if {![dict exists $start $name]} {
    dict incr counts added
    puts "added $name [lindex $place 2]"
    continue
  }
  set old [dict get $start $name]
  if {[lrange $old 0 1] ne [lrange $place 0 1]} {
    dict incr counts moved
    puts "moved $name from [lindex $old 0] to [lindex $place 0]"
  } elseif {[lindex $old 2] ne [lindex $place 2]} {
    dict incr counts resized
  }
}
dict for {name place} $start {
  if {![dict exists $final $name]} {
    dict incr counts removed
    puts "removed $name [lindex $place 2]"
  }
}

set touched [expr {[dict get $counts added] + [dict get $counts moved] + [dict get $counts removed]}]
puts "ECO count: [dict get $counts added] added, [dict get $counts moved] moved,\
 [dict get $counts removed] removed, [dict get $counts resized] resized in place"
if {$touched > $budget} {
  puts "MISS ECO cells added, moved or removed: $touched, over the budget of $budget"
  exit 1
}
puts "ECO cells added, moved or removed: $touched of $budget"
