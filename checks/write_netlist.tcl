# Netlist of a database for simulation, without cells that have no signal pins

read_db $::env(CHECK_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "Netlist written to $::env(CHECK_NETLIST), [llength $physical] physical-only masters left out"
