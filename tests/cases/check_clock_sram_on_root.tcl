# Clock check input: one SRAM clock pin moved from its leaf to the clock port's net

read_db $::env(CASE_SOURCE_ODB)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match *u_rr0/* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $root
    puts "[$inst getName] clocked from [$root getName]"
  }
}

# The edit leaves the routing stale, so it is removed and the case is timed
# on placement estimates.
$block destroyRoutes
write_db $::env(CASE_ODB)
