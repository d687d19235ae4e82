#!/bin/bash
# Four-state reset simulation in Icarus, on the RTL and on a database's netlist
set -uo pipefail

work=${CHECK_DIR:?CHECK_DIR names the build folder}/reset
netlist=$CHECK_DIR/netlist
mkdir -p "$work"

figures=""
fail() {
  echo "MISS $1"
  echo "Reset check failed:${figures:- nothing simulated}"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
cd "$MECC_ROOT" || exit 2
sram_models=$(ls "$MECC_ROOT"/model/sram/*.sv)
rtl=${CHECK_RTL:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}

# One design, one run: the log's last line says whether it passed
simulate() {
  local name=$1
  shift
  iverilog -g2012 -o "$work/$name.vvp" -s reset_tb "$MECC_ROOT/checks/reset_tb.sv" "$@" > "$work/$name.compile.log" 2>&1 \
    || fail "iverilog stopped on the $name, see $work/$name.compile.log"
  timeout 600 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1 \
    || fail "vvp ended with an error on the $name, see $work/$name.log"
  grep -v 'finish called' "$work/$name.log" | sed "s/^/$name: /"
  figures="$figures $name${label:-} $(sed -n 's/^Reset check: //p' "$work/$name.log");"
  grep -q "^RESET CHECK PASS$" "$work/$name.log"
}

missed=""
simulate rtl $sram_models $rtl || missed="$missed rtl"

# The netlist of a database, with flops and clock gates modelled from Liberty
if [ -n "${CHECK_ODB:-}" ]; then
  "$MECC_ROOT/checks/netlist.sh" || fail "no netlist of $CHECK_ODB"
  label=" of $(basename "$CHECK_ODB")"
  simulate netlist "$netlist/mecc.v" "$netlist/cells.v" "$netlist/clock_gates.v" $sram_models \
    || missed="$missed netlist"
fi

[ -z "$missed" ] || fail "a control output is unknown after reset in:$missed"
echo "Reset check passed:$figures"
