#!/bin/sh
# Build and check the tracker's Murphi models
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$repo/build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
status=0

mkdir -p "$out"

for model in mecc_messages mecc_pipeline; do
  rumur --quiet --colour off --pack-state off --threads "$threads" \
    --output "$out/$model.c" "$here/$model.m" || { echo "$model: rumur failed"; status=1; continue; }
  gcc -std=gnu11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread \
    || { echo "$model: compile failed"; status=1; continue; }

  start=$(date +%s)
  timeout "$limit" "$out/$model" > "$out/$model.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$model.log" | tail -n 1)
  if [ "$code" -eq 124 ]; then
    verdict="TIMEOUT after ${limit} s"
    status=1
  elif [ "$code" -eq 0 ] && grep -q "No error found" "$out/$model.log"; then
    verdict="PASS"
  else
    verdict="FAIL"
    grep -E "failed|deadlock|not hit|error" "$out/$model.log" | grep -v "states explored" | head -n 5
    status=1
  fi
  echo "$model: $verdict, ${states:-?} states, ${seconds} s (log $out/$model.log)"
done

exit $status
