# LEF abstract and netlists of the routed block

read_db $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)

write_abstract_lef -bloat_occupied_layers $out/mecc.lef

# Taps, fillers and decaps have no signal pin. The netlist for timing and
# simulation leaves them out, and the one with supplies keeps every cell for
# LVS.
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
write_verilog -remove_cells $physical $out/mecc.v
write_verilog -include_pwr_gnd $out/mecc_pg.v
puts "Abstract and netlists written to $out, [llength $physical] physical-only masters left out of mecc.v"
