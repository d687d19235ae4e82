# Greenfly-MECC scan ports (ps)

# Chains 0 to 6 shift on clk and chain 7 on ring_clk. Each scan port is
# given 40% of its clock's period outside the block.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set core_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set ring_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]

# Core-clock chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Ring-clock chain
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
