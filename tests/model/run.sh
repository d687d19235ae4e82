#!/usr/bin/env bash
# Cycle model against the RTL at P = 5 and P = 10
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/refmodel}
cycles=${CYCLES:-4000}
reset_at=${RESET_AT:-1700}

# Each run is P:seed, with a trailing r for a core reset in mid-traffic
runs=${RUNS:-"5:1 5:2 5:3 5:4 5:5r 5:6r 10:1 10:3"}

# MECC_TREE names another copy of the sources to compare, such as the ECO
# revision's patched copy (build/eco), whose design.json lists its own RTL
tree=${MECC_TREE:-.}
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$tree/design.json") || exit 1
mkdir -p "$build" || exit 1

passed=0
failed=0
built=""

for run in $runs; do
  positions=${run%%:*}
  seed=${run#*:}
  plusargs=""
  if [[ $seed == *r ]]; then
    seed=${seed%r}
    plusargs="+core_reset=$reset_at"
  fi
  harness="$build/obj_p$positions/Vmodel_harness"

  # One Verilator build per P, a failed one fails all its runs
  if [[ " $built " != *" $positions "* ]]; then
    built="$built $positions"
    rm -f "$harness"
    echo "build: P = $positions"
    if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -GPOSITIONS_PER_CYCLE="$positions" --top-module model_harness -Mdir "$build/obj_p$positions" \
        "$tree/model/sram/fakeram7_64x256.sv" "$tree/model/sram/fakeram_256x64.sv" $rtl "$tree/tests/model/harness.sv" \
        > "$build/verilator_p$positions.log" 2>&1; then
      echo "build: P = $positions failed, see $build/verilator_p$positions.log"
    fi
  fi

  echo "run: P = $positions, seed $seed${plusargs:+, $plusargs}"
  if [[ -x $harness ]] && python3 "$tree/tests/model/compare.py" --harness "$harness" --workdir "$build" \
      --seeds "$seed" --cycles "$cycles" --positions "$positions" --plusargs "$plusargs"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
