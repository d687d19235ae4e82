include = "signoff/mecc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mecc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mecc/base/6_final.odb"
gds = "build/flow/results/asap7/mecc/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mecc.sdc"]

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
