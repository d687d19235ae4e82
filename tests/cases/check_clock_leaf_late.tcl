# Clock check input: one tracker flop clocked through forty more buffers

read_db $::env(CASE_SOURCE_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_tracker/* [$inst getName]] && [$master isSequential]
      && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
    break
  }
}
set pin [$inst findITerm CLK]
set net [$pin getNet]
lassign [$pin getAvgXY] found x y
$pin disconnect
for {set index 0} {$index < 40} {incr index} {
  set delay [odb::dbInst_create $block $buffer case_leaf_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block case_leaf_delay_net_$index]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
}
$pin connect $net
puts "[$inst getName]/CLK clocked through forty more buffers"

# The edit leaves the routing stale, so it is removed and the case is timed
# on placement estimates.
$block destroyRoutes
write_db $::env(CASE_ODB)
