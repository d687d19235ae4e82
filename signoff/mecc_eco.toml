# The [frozen] except list is written by each build from the list that its
# edit prints (flow/frozen_except.py, make eco-function-frozen); a missing
# file stops the run.
include = ["signoff/mecc.limits.toml", "build/flow/results/asap7/mecc/$variant/frozen_except.toml"]
design = "build/eco/design.json"
patience = 4

# The ECO variant judged, and the routed variant that it patches
[vars]
variant = "reserve"
from = "base_eco"

# The revision's synthesis netlist is the start's own, with the units that
# the RTL patch changes taken from a synthesis of the patched copy
[files]
synth = "build/flow/results/asap7/mecc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mecc/$variant/6_final.odb"
gds = "build/flow/results/asap7/mecc/$variant/6_final.gds"

# The clock tree, every placed cell, the pins and the outline stay as the
# routed start left them. The three WRITE_RESERVE flops are new sinks on
# the clock leaf of CTRL's other flops, and the other names are the gates
# and placement buffers that the patch leaves without loads, with any cell
# that the legalization of the patch moves or that its repair resizes to
# another footprint. The names follow the start database. Which neighbours
# move depends on the base revision that the build made: run 20's edit
# moved u_tracker/_36131_ and run 21's moved no cell (runs/20-tap-split.rst,
# runs/21-release-candidate.rst), so the list is the included file that
# each build writes from its own edit's log.
[frozen]
start = "build/flow/results/asap7/mecc/$from/6_final.odb"
keep = ["clock_tree", "placement", "pins", "outline"]
reason = "the three WRITE_RESERVE flops join an existing clock leaf, and the patch removes the gates that it leaves without loads"

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mecc.sdc", "constraints/mecc_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mecc.sdc", "constraints/mecc_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement, and clock-gate test enables are joined to scan_en then"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into their two-flop synchronizers"

# Register handshake between the ring node (ring_clk) and the registers (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req", "u_regs.core_ack"]
reason = "request and acknowledge of the four-phase register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_req_addr", "u_ring.ring_req_write", "u_ring.ring_req_wdata"]
reason = "request fields are held by the ring node from the request until the acknowledge falls, and the registers use them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_ring.reply_data"]
reason = "read data is loaded before the acknowledge rises and held until the request falls, and the ring node takes it only after the synchronized acknowledge"

# Clock, reset and test ports: the driver and load that the SDC gives every input
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode keeps the functional port budgets at the 10 ns shift clock
[[timing.port]]
name = ["host_*", "media_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node_id"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports: 40% of the scan clock's period outside the block, in each mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Coverage exclusions
[[coverage.exclude]]
module = "mecc_ring"
text = ["if (!ack) begin"]
reason = "the node enters REQUEST_ISSUE at least four ring_clk cycles after it last dropped ring_req, and the registers drop core_ack within four clk cycles of that, so at the specified clocks the synchronized acknowledge has always fallen by then; the wait guards only a slower clk"

[[coverage.exclude]]
module = "mecc_ring"
text = ["default: begin"]
reason = "request_state is loaded only with its six named states, so no input leads to the two unused codes"

# The patch adds, moves or removes at most 300 cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_removed"
max = 300
