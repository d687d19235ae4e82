# Outline check input: the synthesized netlist on a square core at 54%

read_db $::env(CASE_SYNTH_ODB)
initialize_floorplan -utilization 54 -aspect_ratio 1.0 -core_space 2.16 -site asap7sc7p5t
write_db $::env(CASE_ODB)
