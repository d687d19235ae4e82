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
selected=${*:-scan reset slvt outline clock sram eco views}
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

# Clock: one SRAM clock pin taken off the tree onto the clock port's net,
# one flop clocked late, and the whole tree delayed at its root. Each
# expected miss names the pin or a figure that no tree comes near, so a tree
# that misses a limit on its own does not pass the case.
generated_case clock_sram_on_root check_clock_sram_on_root.tcl \
  "clk: OCV skew .* from u_line_store/u_rr0/u_macro/clk (early)" CHECK_ODB
generated_case clock_leaf_late check_clock_leaf_late.tcl \
  "clk: global skew [1-9][0-9][0-9][0-9]*\.[0-9] ps from .* to u_tracker/" CHECK_ODB
generated_case clock_root_late check_clock_root_late.tcl \
  "clk: insertion delay \([6-9][0-9][0-9]\|[1-9][0-9][0-9][0-9]\)\.[0-9] ps" CHECK_ODB

# SRAM hold: one SRAM clocked some 400 ps late, which no repaired tree comes
# near
generated_case sram_clock_late check_sram_clock_late.tcl \
  "u_wm0/u_macro: hold slack -[3-9][0-9][0-9]\.[0-9] ps" CHECK_ODB

# Clock and SRAM hold: the routed database without its SPEF, which must
# not be timed on placement estimates
generated_case clock_routed_no_spef check_routed_no_spef.tcl \
  "^MISS .* routed nets but no SPEF" CHECK_ODB
generated_case sram_routed_no_spef check_routed_no_spef.tcl \
  "^MISS .* routed nets but no SPEF" CHECK_ODB

# ECO count: 301 cells moved by one site, over the budget of 300. The
# count compares two databases, so it runs here without checks/run.sh.
if wanted eco_count_moved; then
  expected=$((expected + 1))
  if ! generate check_eco_count_moved.tcl "$work/eco_count_moved.odb"; then
    echo "eco_count_moved: the generator stopped, see $work/eco_count_moved.generate.log"
  elif ECO_COUNT_START="$source_odb" ECO_COUNT_FINAL="$work/eco_count_moved.odb" ECO_COUNT_BUDGET=300 \
      openroad -no_init -no_splash -exit "$MECC_ROOT/checks/eco_count.tcl" > "$work/eco_count_moved.log" 2>&1; then
    echo "eco_count_moved: the check passed, see $work/eco_count_moved.log"
  elif grep -q "over the budget of 300" "$work/eco_count_moved.log"; then
    failed_as_expected=$((failed_as_expected + 1))
    echo "eco_count_moved: failed as expected: $(grep -m1 "over the budget" "$work/eco_count_moved.log")"
  else
    echo "eco_count_moved: failed without 'over the budget of 300', see $work/eco_count_moved.log"
  fi
fi

# Views: the fast timing model replaced by the slow one. The check reads a
# views folder, so it runs here without checks/run.sh, at the fast corner only.
if wanted views_fast_from_slow; then
  expected=$((expected + 1))
  views=${VIEWS_DIR:-$MECC_ROOT/build/views/base-revision}
  if ! bash "$cases/check_views_fast_from_slow.sh" "$views" "$work/views_fast_from_slow" \
      > "$work/views_fast_from_slow.generate.log" 2>&1; then
    echo "views_fast_from_slow: the generator stopped, see $work/views_fast_from_slow.generate.log"
  elif VIEWS_DIR="$work/views_fast_from_slow" VIEWS_ODB="$source_odb" VIEWS_CORNERS=fast \
      CHECK_DIR="$work/views_fast_from_slow" bash "$MECC_ROOT/checks/views.sh" > "$work/views_fast_from_slow.log" 2>&1; then
    echo "views_fast_from_slow: the check passed, see $work/views_fast_from_slow.log"
  elif grep -q "^MISS output .* in the model, .* in the block" "$work/views_fast_from_slow.log"; then
    failed_as_expected=$((failed_as_expected + 1))
    echo "views_fast_from_slow: failed as expected: $(grep -m1 "^MISS output" "$work/views_fast_from_slow.log")"
  else
    echo "views_fast_from_slow: failed without a clock-to-output miss, see $work/views_fast_from_slow.log"
  fi
fi

echo "negative: $failed_as_expected of $expected cases failed as expected"
if [ "$expected" -eq 0 ]; then
  echo "negative: no case matched the selection '$selected'"
  exit 1
fi
[ "$failed_as_expected" -eq "$expected" ]
