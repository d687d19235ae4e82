#!/bin/bash
# Each own check run on its failing case from tests/cases, which it must fail
set -uo pipefail

MECC_ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
results=${FLOW_RESULTS:-$MECC_ROOT/build/flow/results/asap7/mecc/base}
source_odb=${CHECK_ODB:-$results/6_final.odb}
synth_odb=${CHECK_SYNTH_ODB:-$results/1_synth.odb}
work=${CHECK_DIR:-$MECC_ROOT/build/checks}/negative
cases=$MECC_ROOT/tests/cases
mkdir -p "$work"

# A case passes when its generator runs, and the check then fails with the
# expected miss.
generate() {
  local script=$1 odb=$2
  CASE_SOURCE_ODB=$source_odb CASE_SYNTH_ODB=$synth_odb CASE_ODB=$odb \
    openroad -threads 4 -no_init -no_splash -exit "$cases/$script" > "${odb%.odb}.generate.log" 2>&1 \
    && [ -f "$odb" ]
}

# Cases by check name, all when none is given
selected=${*:-scan reset slvt outline clock sram}
wanted() {
  [[ " $selected " == *" ${1%%_*} "* ]]
}

expected=0
failed_as_expected=0
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  wanted "$name" || return 0
  expected=$((expected + 1))
  if env CHECK_DIR="$work/$name" "$@" "$MECC_ROOT/checks/run.sh" "${name%%_*}" > "$work/$name.log" 2>&1; then
    echo "$name: the check passed, see $work/$name.log"
  elif grep -q -- "$pattern" "$work/$name.log"; then
    failed_as_expected=$((failed_as_expected + 1))
    echo "$name: failed as expected: $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    echo "$name: failed without '$pattern', see $work/$name.log"
  fi
}

# Generated input, then the check on it
generated_case() {
  local name=$1 script=$2 pattern=$3 variable=$4
  shift 4
  wanted "$name" || return 0
  if generate "$script" "$work/$name.odb"; then
    expect_failure "$name" "$pattern" "$variable=$work/$name.odb" "$@"
  else
    expected=$((expected + 1))
    echo "$name: the generator stopped, see $work/$name.generate.log"
  fi
}

# Scan: a flop with SE tied low breaks its chain
generated_case scan_se_low check_scan_se_low.tcl "the shifted pattern did not arrive" CHECK_ODB

# Reset: a valid output that no reset reaches
expect_failure reset_valid_unreset "unknown after reset in: rtl" \
  CHECK_RTL="$cases/check_reset_valid_unreset.sv" CHECK_ODB=

# SLVT: every cell swapped to SLVT
generated_case slvt_all check_slvt_all.tcl "SLVT share" CHECK_ODB

# Outline: a square core
generated_case outline_square check_outline_square.tcl "core aspect" CHECK_FLOORPLAN_ODB \
  CHECK_FINAL_ODB="$source_odb"

# Clock: one SRAM clock pin taken off the tree onto the clock port's net.
# The expected miss names that pin, so a tree that misses the skew limit on
# its own does not pass the case.
generated_case clock_sram_on_root check_clock_sram_on_root.tcl \
  "clk: skew .* from u_line_store/u_rr0/u_macro/clk" CHECK_ODB

# SRAM hold: one SRAM clocked some 400 ps late, which no repaired tree comes
# near
generated_case sram_clock_late check_sram_clock_late.tcl \
  "u_wm0/u_macro: hold slack -[3-9][0-9][0-9]\.[0-9] ps" CHECK_ODB

echo "negative: $failed_as_expected of $expected cases failed as expected"
[ "$failed_as_expected" -eq "$expected" ]
