# Routing stage of an ECO: detailed routing of the changed nets, antennas,
# fill, and the result with its timing after routing, in a session of its
# own from the database that the edit stage wrote before the route.
# ECO_ROUTE_STEM names the stage (6_0_eco or 6_0_eco_function).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(MECC_ROOT)/flow/eco_common.tcl

set stem $::env(ECO_ROUTE_STEM)
set eco_session_odb $::env(RESULTS_DIR)/${stem}_preroute.odb
source $::env(MECC_ROOT)/flow/eco_session.tcl

remove_stopped_wires $stem
remove_gcell_line_pin_wires
route_and_write $stem
