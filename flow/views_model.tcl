# Liberty timing model of the routed block at one corner

set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Functional mode, tree built. The SDC is the committed one without
# set_driving_cell and set_load. write_timing_model would count the clock
# port's driver into every arc, and each output's load into its
# clock-to-output arc, under the load that the top then adds.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach file $::env(VIEWS_MODEL_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

write_timing_model -library_name mecc_$corner -cell_name mecc $::env(VIEWS_OUT)
puts "Timing model written to $::env(VIEWS_OUT)"
