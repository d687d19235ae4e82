# Extraction of a routed variant's 6_final.odb into 6_final.spef, in a
# session that writes no database (extraction changes the database's
# wires). The routed base's first ECO round reads it.

source $::env(SCRIPTS_DIR)/util.tcl
set eco_session_odb $::env(RESULTS_DIR)/6_final.odb
source $::env(MECC_ROOT)/flow/eco_session.tcl
file delete $::env(RESULTS_DIR)/6_final.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
