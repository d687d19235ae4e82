# Session of an ECO stage: the corners' libraries, the database named by
# eco_session_odb, its RC and extraction corner, and the constraints on the
# built tree. Sourced at the top level by flow/eco.tcl, flow/eco_function.tcl
# and flow/eco_route.tcl.

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

log_cmd read_db $eco_session_odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

set ::clock_tree_built 1
read_sdc $::env(MECC_ROOT)/constraints/mecc.sdc
read_sdc $::env(MECC_SCAN_SDC)
set_propagated_clock [all_clocks]
