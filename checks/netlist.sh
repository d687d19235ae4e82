#!/bin/bash
# Netlist of a database with cell models for Icarus, in CHECK_DIR/netlist
set -uo pipefail

odb=${CHECK_ODB:?CHECK_ODB names the database}
work=${CHECK_DIR:?CHECK_DIR names the build folder}/netlist
mkdir -p "$work"
cd "$work" || exit 2
[ -f "$odb" ] || { echo "MISS $odb does not exist"; exit 1; }

CHECK_NETLIST=$work/mecc.v openroad -threads 4 -no_init -no_splash -exit \
  "$MECC_ROOT/checks/write_netlist.tcl" > netlist.log 2>&1 \
  || { echo "MISS write_netlist.tcl stopped, see $work/netlist.log"; exit 1; }

# Cells from the slow Liberty, which gives every function but the clock gate's
reads=""
for lib in ${CHECK_SLOW_LIBS:?CHECK_SLOW_LIBS lists the Liberty files}; do
  case $lib in
    */fakeram*) ;;
    *) reads="$reads read_liberty -ignore_miss_func $lib;" ;;
  esac
done
yosys -q -l models.log -p "$reads write_verilog -noattr cells.v" > /dev/null 2>&1 \
  || { echo "MISS yosys stopped on the Liberty models, see $work/models.log"; exit 1; }

# Clock gates: a latch that is open while CLK is low, and an AND
for cell in $(grep -oE '^\s*ICG\w+' mecc.v | sort -u); do
  cat <<MODEL
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

MODEL
done > clock_gates.v
echo "$odb" > source.txt
