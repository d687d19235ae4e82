# Constraints again on the built tree, then repair

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so both constraint files are read again.
set ::clock_tree_built 1
read_sdc $::env(MECC_ROOT)/constraints/mecc.sdc
read_sdc $::env(MECC_SCAN_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
