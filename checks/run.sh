#!/bin/bash
# Own checks of the targets that sign-off does not measure
set -uo pipefail

MECC_ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=${FLOW_RESULTS:-$MECC_ROOT/build/flow/results/asap7/mecc/base}
export MECC_ROOT FLOW_HOME
# Each check changes into its own folder under CHECK_DIR, so the folder is
# made absolute here.
CHECK_DIR=${CHECK_DIR:-$MECC_ROOT/build/checks}
mkdir -p "$CHECK_DIR"
export CHECK_DIR=$(cd "$CHECK_DIR" && pwd)
export CHECK_ODB=${CHECK_ODB-$results/6_final.odb}
export CHECK_FLOORPLAN_ODB=${CHECK_FLOORPLAN_ODB:-$results/2_1_floorplan.odb}
export CHECK_FINAL_ODB=${CHECK_FINAL_ODB:-$CHECK_ODB}

# A routed database's own SPEF serves both corners, because ASAP7 has one
# set of extraction rules. timing_setup.tcl fails a routed database that
# has none.
spef=${CHECK_ODB%.odb}.spef
if [ -n "$CHECK_ODB" ] && [ -f "$spef" ]; then
  export CHECK_SPEF_SLOW=${CHECK_SPEF_SLOW:-$spef}
  export CHECK_SPEF_FAST=${CHECK_SPEF_FAST:-$spef}
fi
mkdir -p "$CHECK_DIR"

# Liberty lists as the flow's settings give them
library_list() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$MECC_ROOT/flow/config.mk" "print-$1" 2>/dev/null \
    | sed -n "s/^$1: //p"
}
export CHECK_SLOW_LIBS=$(library_list SLOW_LIB_FILES)
export CHECK_FAST_LIBS=$(library_list FAST_LIB_FILES)

openroad_check() {
  timeout 1800 openroad -threads 4 -no_init -no_splash -exit "$MECC_ROOT/checks/$1"
}

# One corner a session, both corners always run
timing_check() {
  local script=$1 status=0 corner
  for corner in slow fast; do
    local libs=CHECK_${corner^^}_LIBS spef=CHECK_SPEF_${corner^^}
    CHECK_CORNER=$corner CHECK_LIBS=${!libs} CHECK_SPEF=${!spef:-} openroad_check "$script" || status=1
  done
  return $status
}

run_check() {
  case $1 in
    scan) timeout 1800 "$MECC_ROOT/checks/scan_shift.sh" ;;
    reset) timeout 1800 "$MECC_ROOT/checks/reset_sim.sh" ;;
    slvt) openroad_check slvt_share.tcl ;;
    outline) openroad_check outline.tcl ;;
    clock) timing_check clock_tree.tcl ;;
    sram) timing_check sram_hold.tcl ;;
    *) echo "MISS no check named $1"; return 2 ;;
  esac
}

checks=${*:-scan reset slvt outline clock sram}
for list in CHECK_SLOW_LIBS CHECK_FAST_LIBS; do
  if [ -z "${!list}" ]; then
    echo "MISS $list is empty: the flow's settings could not be read"
    exit 1
  fi
done

passed=0
failed=0
summary=""
for check in $checks; do
  log=$CHECK_DIR/$check.log
  echo "=== $check"
  run_check "$check" > "$log" 2>&1
  status=$?
  grep -E "^(MISS|Parasitics estimated|.* check (passed|failed|measured))" "$log" | grep -v "STA-1212" | tail -n 40
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    summary="$summary $check"
    echo "$check failed with status $status, see $log"
  fi
done
echo "checks: $passed passed, $failed failed${summary:+ (}${summary# }${summary:+)}"
[ $failed -eq 0 ]
