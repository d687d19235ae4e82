# Constraints of one sign-off mode, resolved on the routed block

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the register nearest the mean clock arrival,
# which only the routed tree gives. write_sdc keeps that register as the
# reference pin, so the file reads without the sign-off helper.
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
foreach file $::env(VIEWS_MODE_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEWS_OUT)
puts "Constraints of mode $::env(VIEWS_MODE) written to $::env(VIEWS_OUT)"
