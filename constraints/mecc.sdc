# Greenfly-MECC constraints, functional mode and flow (ps, fF)

set clk_period 1111
set ring_period 10000

# Mode
# Sign-off names its mode (func or shift). The flow names none, and then
# test_mode and scan_en stay free, so that shift and reset-bypass paths are
# repaired together with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
  set clk_period 10000
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode holds test_mode and scan_en low, shift mode holds both high.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty has a typical corner only, so its delays get twice the
# derate of the cells that have slow and fast views.
foreach macro {fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Host interface
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_outside -max 445 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 445 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Media interface
set media_inputs [get_ports -filter "direction == input" media_*]
set media_outputs [get_ports -filter "direction == output" media_*]
set_input_delay {*}$core_outside -max 555 $media_inputs
set_input_delay {*}$core_outside -min 0 $media_inputs
set_output_delay {*}$core_outside -max 555 $media_outputs
set_output_delay {*}$core_outside -min 0 $media_outputs

# Register ring
set ring_inputs [get_ports {ring_node_id* ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n are asynchronous and enter two-flop reset
# synchronizers in their own domains. The delay is bounded to one core
# period, and hold is not checked because the synchronizer absorbs any
# arrival. In test mode the ports drive the resets directly and are held
# while the clocks run.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Reset bypass
# In test mode the reset ports reach every reset flop through the bypass
# mux and stay still while the shift clock runs, so this path is bounded to
# one shift period. The functional path ends at the synchronizers' first
# stages and keeps the one-period bound above.
if {$mode ne "func"} {
  set reset_first_stages [get_pins {u_core_reset_sync/u_sync/first_stage*/D u_ring_reset_sync/u_sync/first_stage*/D}]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_first_stages
}

# Ring crossing
# The ring node and the registers exchange a request and an acknowledge
# through two-flop synchronizers, and the address and data beside them are
# held until the handshake completes. Every path between clk and ring_clk is
# therefore bounded to one core period, which is shorter than the two
# synchronizer stages on either side, and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
