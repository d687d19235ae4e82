# One corner, one database, the committed constraints and parasitics

foreach name {CHECK_ODB CHECK_LIBS CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MISS $name is not set"
    exit 2
  }
}
set corner $::env(CHECK_CORNER)
set clocks propagated
if {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) ne ""} {
  set clocks $::env(CHECK_CLOCKS)
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# Constraints as sign-off reads them in functional mode
set constraints [list $::env(MECC_ROOT)/constraints/mecc.sdc $::env(MECC_ROOT)/constraints/mecc_scan.sdc]
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set constraints $::env(CHECK_SDC)
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
foreach file $constraints {
  read_sdc $file
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}

# Parasitics
# A routed database is timed on its SPEF only, because placement estimates
# do not see the routed wires. A database that is not routed yet is
# estimated, with the clock nets on the layers where the tree is routed, as
# the tree builder sees them.
set database [file tail $::env(CHECK_ODB)]
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed_nets > 0} {
  puts "MISS $database has $routed_nets routed nets but no SPEF, so it is not timed at $corner"
  exit 1
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $::env(MECC_ROOT)/flow/clock_wire.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  puts "Parasitics estimated from placement at $corner, because $database is not routed"
}
puts "Timing at $corner on $database, $clocks clocks, parasitics $parasitics"
