# Clock check input: forty more buffers between the clk port and its port buffer

read_db $::env(CASE_SOURCE_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port [$block findBTerm clk]
set net [$port getNet]
set x [[$port getBBox] xMin]
set y [[$port getBBox] yMin]

# The port keeps its net, and the old loads move to the end of the chain
set loads [$net getITerms]
set chain_net [odb::dbNet_create $block case_root_delay_net_in]
$chain_net setSigType CLOCK
foreach load $loads {
  $load disconnect
  $load connect $chain_net
}
set net_in $net
for {set index 0} {$index < 40} {incr index} {
  set delay [odb::dbInst_create $block $buffer case_root_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net_in
  if {$index == 39} {
    [$delay findITerm Y] connect $chain_net
  } else {
    set net_in [odb::dbNet_create $block case_root_delay_net_$index]
    $net_in setSigType CLOCK
    [$delay findITerm Y] connect $net_in
  }
}
puts "clk port [$port getName] delayed by forty buffers ahead of the tree"

# The edit leaves the routing stale, so it is removed and the case is timed
# on placement estimates.
$block destroyRoutes
write_db $::env(CASE_ODB)
