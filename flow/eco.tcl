# Setup and hold ECO on a routed variant

source $::env(SCRIPTS_DIR)/util.tcl

source $::env(MECC_ROOT)/flow/eco_common.tcl

# Routed database, libraries and constraints
set source_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_FROM)]
set eco_session_odb $source_dir/6_final.odb
source $::env(MECC_ROOT)/flow/eco_session.tcl

read_corner_parasitics $source_dir/6_final.spef
report_corner_timing before

# Repair
remove_fillers
set before [cell_states]
log_cmd global_route -start_incremental
# On a routed database, repair_timing estimates the nets it changes from the
# incremental global route, and here that stops it with RSZ-0074 (the route
# loaded for u_tracker/net9525 reaches 1 of its 30 pins, also after the net
# is routed again). For the repair we present the design as unrouted, so
# that changed nets are estimated from their Steiner trees and every other
# net keeps its SPEF.
est::set_parasitics_src placement
use_fitted_wire_rc
rename design_is_routed routed_check
proc design_is_routed {args} {
  return 0
}
source $::env(MECC_ROOT)/flow/eco_design.tcl
repair_timing_helper -setup -max_iterations $::env(MECC_SETUP_REPAIR_ITERATIONS)
set_sram_hold_uncertainty
repair_timing_helper -hold
rename design_is_routed ""
rename routed_check design_is_routed
set repaired [cell_states]
report_corner_timing repaired

# Placement of new and resized cells
# Every unchanged cell is locked while the placer legalizes, so that only
# new and resized cells move and the routing around them stands.
set block [ord::get_db_block]
set locked {}
dict for {name state} $repaired {
  set inst [$block findInst $name]
  if {[dict exists $before $name] && [dict get $before $name] eq $state
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to reroute
set changed_nets {}
set changed_cells 0
set removed_cells 0
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed_cells
  foreach net [lindex $state 3] {
    dict set changed_nets $net 1
  }
  if {[dict exists $before $name]} {
    foreach net [lindex [dict get $before $name] 3] {
      dict set changed_nets $net 1
    }
  }
}
dict for {name state} $before {
  if {![dict exists $repaired $name]} {
    incr removed_cells
    foreach net [lindex $state 3] {
      dict set changed_nets $net 1
    }
  }
}
puts "ECO cells: $changed_cells new or changed, $removed_cells removed"
puts "ECO nets to reroute: [dict size $changed_nets]"
foreach name [dict keys $changed_nets] {
  destroy_wire [$block findNet $name]
}

# The global routes of the changed nets, and the database for the routing
# stage (flow/eco_route.tcl)
write_for_route 6_0_eco
