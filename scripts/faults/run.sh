#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Project checks against inputs that must fail
# ==============================================================================

# Usage: scripts/faults/run.sh LEVEL
# Each check of the project is run on a bad input made from the level's
# globally placed database or from the RTL, and must fail on every fault.
# FAULT_SOURCE_ODB, FAULT_RTL_DIR and FAULT_DIR take another variant's final
# database, its RTL and an output folder. On a final database the
# utilization is not judged, so that fault is not expected there.

set -uo pipefail

level=${1:?level, nlc_asap7 or nlc_sg13g2}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/faults
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=${FAULT_DIR:-$root/build/faults/$level}
missed=0

case $level in
  nlc_asap7)  kit=asap7  platform=asap7      items="utilization outline pins slices scan slvt" ;;
  nlc_sg13g2) kit=sg13g2 platform=ihp-sg13g2 items="utilization outline pins slices scan" ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac
results=$root/build/$level/results/$platform/$level/${FLOW_VARIANT:-base}
sites=$root/build/$level/results/$platform/$level/base/slice_sites.txt
source_odb=${FAULT_SOURCE_ODB:-$results/3_3_place_gp.odb}
rtl_dir=${FAULT_RTL_DIR:-$root/rtl}
stage=placed
if [ -n "${FAULT_SOURCE_ODB:-}" ]; then
  stage=final
  items=${items#utilization }
fi
terms=$(sed -n 's/.*"NLC_TERMS": *\([0-9]*\).*/\1/p' "$root/designs/$level.json")

rm -rf "$out"
mkdir -p "$out"

expect_failure() {
  local check=$1 status=$2 log=$3
  shift 3
  if [ "$status" -eq 0 ]; then
    echo "MISSED  $check passed a bad input ($log)"
    missed=1
    return
  fi
  for item in "$@"; do
    if ! grep -q "$item" "$log"; then
      echo "MISSED  $check did not report: $item ($log)"
      missed=1
    fi
  done
  echo "CAUGHT  $check, exit status $status"
}

# ==============================================================================
# Bad database
# ==============================================================================

[ -f "$source_odb" ] || { echo "FAULTS FAIL $level: no database $source_odb"; exit 1; }

FAULT_ODB=$source_odb FAULT_SITES=$sites FAULT_OUT=$out/bad.odb \
  make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$root/flow/$kit/config.mk" WORK_HOME="$out/work" NUM_CORES=4 \
    OPENROAD_EXE="$(command -v openroad)" \
    run RUN_SCRIPT="$here/bad_database.tcl" RUN_LOG_NAME_STEM=bad_database > "$out/bad_database.log" 2>&1
[ -f "$out/bad.odb" ] || { tail -n 20 "$out/bad_database.log"; echo "FAULTS FAIL $level: no bad database"; exit 1; }
grep "^fault:" "$out/bad_database.log"

# ==============================================================================
# Checks
# ==============================================================================

CHECK_ODB=$out/bad.odb CHECK_SITES=$sites CHECK_STAGE=$stage \
  bash "$root/scripts/check_floorplan.sh" "$level" > "$out/floorplan.log" 2>&1
status=$?
expected=()
for item in $items; do
  expected+=("FAIL  $item")
done
expect_failure floorplan $status "$out/floorplan.log" "${expected[@]}"

SCAN_SHIFT_OUT=$out/scan_shift bash "$root/scripts/scan_shift/run.sh" "$level" "$out/bad.odb" > "$out/scan_shift.log" 2>&1
expect_failure scan_shift $? "$out/scan_shift.log" "SCAN SHIFT FAIL"

# A core register left without its reset
rm -rf "$out/rtl"
cp -r "$rtl_dir" "$out/rtl"
sed -i "/^      strobe_q    <= 1'b0;$/d" "$out/rtl/nlc_frame_ctrl.sv"
if cmp -s "$rtl_dir/nlc_frame_ctrl.sv" "$out/rtl/nlc_frame_ctrl.sv"; then
  echo "FAULTS FAIL $level: the reset fault could not be applied"
  exit 1
fi
RTL_DIR=$out/rtl OUT_DIR=$out/four_state bash "$root/scripts/four_state/run.sh" "$terms" > "$out/four_state.log" 2>&1
expect_failure four_state $? "$out/four_state.log" "FOUR-STATE FAIL"

if [ "$missed" -ne 0 ]; then
  echo "FAULTS FAIL $level: a check passed a bad input"
  exit 1
fi
echo "FAULTS PASS $level: every check failed on its bad input"
