# Clock and SRAM check input: the routed database with no SPEF beside it

read_db $::env(CASE_SOURCE_ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "[file tail $::env(CASE_SOURCE_ODB)] has no routed net"
  exit 1
}
file delete [file rootname $::env(CASE_ODB)].spef
puts "$routed routed nets, written without a SPEF"
write_db $::env(CASE_ODB)
