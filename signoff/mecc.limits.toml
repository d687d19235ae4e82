# Greenfly-MECC sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

# Core clock 900 MHz, ring clock 100 MHz asynchronous, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Host interface, west edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Media interface, east edge
[[timing.port]]
name = "media_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register ring, north edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node_id"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM taken at 2.5 mW for static drop
[power.macro_mw]
fakeram7_64x256 = 2.5
fakeram_256x64 = 2.5

# Clean traffic: one line every four cycles in each direction
[[goal]]
figure = "bench_read_cycles_per_line"
max = 4.0

[[goal]]
figure = "bench_write_cycles_per_line"
max = 4.0

# Clean line at the host read port within seven cycles of its last media beat
[[goal]]
figure = "bench_clean_read_latency_cycles"
max = 7

# Outline at the specification's 54% starting utilization with the frozen RTL:
# a 181.17 x 269.73 um die (48,867 um2), with 1% for changes that closure
# may still need
[[goal]]
figure = "die_area_um2"
max = 49400
