# ECO count input: 301 standard cells moved one site to the east

read_db $::env(CASE_SOURCE_ODB)
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {$moved == 301 || [$master isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[$master getSite] getWidth]}] $y
  incr moved
}
puts "$moved cells moved"
write_db $::env(CASE_ODB)
