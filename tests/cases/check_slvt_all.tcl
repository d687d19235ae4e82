# SLVT check input: every standard cell that has an SLVT twin swapped to it

read_db $::env(CASE_SOURCE_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(CASE_ODB)
