#!/bin/bash
# Scan shift simulation of a database's netlist in Icarus
set -uo pipefail

odb=${CHECK_ODB:?CHECK_ODB names the database}
work=${CHECK_DIR:?CHECK_DIR names the build folder}/scan
netlist=$CHECK_DIR/netlist
mkdir -p "$work"
cd "$work" || exit 2

fail() {
  echo "MISS $1"
  echo "Scan shift check failed on $(basename "$odb")"
  exit 1
}

for tool in openroad yosys iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
"$MECC_ROOT/checks/netlist.sh" || fail "no netlist of $odb"
sram_models=$(ls "$MECC_ROOT"/model/sram/*.sv)

# Chains from the netlist
python3 "$MECC_ROOT/checks/scan_chains.py" "$netlist/mecc.v" . "$netlist/cells.v" "$netlist/clock_gates.v" \
  $sram_models | tee trace.log
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace failed"

# Shift
iverilog -g2012 -o scan.vvp -I . -s scan_shift_tb "$MECC_ROOT/checks/scan_shift_tb.sv" \
  "$netlist/mecc.v" "$netlist/cells.v" "$netlist/clock_gates.v" $sram_models > compile.log 2>&1 \
  || fail "iverilog stopped, see $work/compile.log"
timeout 1200 vvp -n scan.vvp > sim.log 2>&1
status=$?
grep -E "^chain|^Scan shift" sim.log
[ $status -eq 0 ] || fail "vvp ended with status $status, see $work/sim.log"
grep -q "^SCAN SHIFT PASS$" sim.log || fail "the shifted pattern did not arrive, see $work/sim.log"
echo "Scan shift check passed on $(basename "$odb"): $(grep '^Scan shift:' sim.log | sed 's/^Scan shift: //')"
