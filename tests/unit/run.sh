#!/usr/bin/env bash
# Unit benches: build each in Verilator, run it, and fail on any failure
set -euo pipefail
out=${1:-build/unit}
mkdir -p "$out"
failed=0
passed=0

run_bench() {
  local name=$1
  local args=$2
  shift 2
  echo "=== $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "$name" -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  if "$out/$name/V$name" $args > "$out/$name.log" 2>&1 && ! grep -q -E "FAIL|%Error" "$out/$name.log"; then
    grep -v "^- " "$out/$name.log" | tail -2
    passed=$((passed + 1))
  else
    tail -20 "$out/$name.log"
    echo "$name: failed"
    failed=$((failed + 1))
  fi
}

run_bench decoder_tb "+vectors=tests/cases/decoder_vectors.hex +trace=tests/cases/decoder_vectors.trace" \
  tests/unit/decoder_tb.sv rtl/mecc_bm.sv rtl/mecc_chien.sv rtl/mecc_gf_mul.sv
run_bench codec_tb "" \
  tests/unit/codec_tb.sv rtl/mecc_syndrome.sv rtl/mecc_syndrome_beat.sv rtl/mecc_encoder.sv rtl/mecc_parity.sv
run_bench control_tb "" \
  tests/unit/control_tb.sv rtl/mecc_sync.sv rtl/mecc_sram_256x64.sv model/sram/fakeram_256x64.sv \
  rtl/mecc_host_if.sv rtl/mecc_remap.sv rtl/mecc_regs.sv rtl/mecc_ring.sv
if [ -f tests/unit/tracker_tb.sv ]; then
  run_bench tracker_tb "" tests/unit/tracker_tb.sv rtl/mecc_tracker.sv
fi

echo "unit: $passed passed, $failed failed"
test "$failed" -eq 0
