#!/usr/bin/env bash
# ==============================================================================
# own_checks.sh
# Project checks of one signed-off level
# ==============================================================================

# Usage: scripts/own_checks.sh LEVEL [VARIANT]
# VARIANT is the layout variant whose final database is judged, eco by
# default. Logs and the verdict table go to build/checks/LEVEL, or to
# build/checks/LEVEL-VARIANT for another variant. OWN_RTL_DIR names the RTL
# of a variant that was built from a patched copy.

set -uo pipefail

level=${1:?level, nlc_asap7 or nlc_sg13g2}
variant=${2:-eco}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${OWN_RTL_DIR:-$root/rtl}
out=$root/build/checks/$level
if [ "$variant" != eco ]; then
  out=$out-$variant
fi
mkdir -p "$out"

case $level in
  nlc_asap7)  platform=asap7 ;;
  nlc_sg13g2) platform=ihp-sg13g2 ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac
results=$root/build/$level/results/$platform/$level
terms=$(sed -n 's/.*"NLC_TERMS": *\([0-9]*\).*/\1/p' "$root/designs/$level.json")
final=$results/$variant/6_final.odb
[ -f "$final" ] || { echo "OWN CHECKS FAIL $level: no final database $final"; exit 1; }

failed=0
: > "$out/verdicts.txt"

run_check() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local verdict=PASS
  if [ "$status" -ne 0 ]; then
    verdict=FAIL
    failed=1
  fi
  printf '%-4s  %-16s exit %d, %s\n' "$verdict" "$name" "$status" "$out/$name.log" | tee -a "$out/verdicts.txt"
}

# Starting utilization, outline, pins and slice sites on the placed database
run_check floorplan_placed env CHECK_ODB="$results/base/3_3_place_gp.odb" \
  bash "$root/scripts/check_floorplan.sh" "$level"

# Outline, pins, slice sites after repair, SLVT share and chains on the final one
run_check floorplan_final env CHECK_ODB="$final" CHECK_SITES="$results/base/slice_sites.txt" \
  CHECK_STAGE=final bash "$root/scripts/check_floorplan.sh" "$level"

run_check scan_shift env SCAN_SHIFT_OUT="$out/scan_shift" bash "$root/scripts/scan_shift/run.sh" "$level" "$final"
run_check four_state env RTL_DIR="$rtl_dir" OUT_DIR="$out/four_state" bash "$root/scripts/four_state/run.sh" "$terms"

# The eco variant's faults are made from the placed database, as in CI.
# Another variant's are made from its own final database.
if [ "$variant" = eco ]; then
  run_check faults bash "$root/scripts/faults/run.sh" "$level"
else
  run_check faults env FAULT_SOURCE_ODB="$final" FAULT_RTL_DIR="$rtl_dir" FAULT_DIR="$out/faults" \
    bash "$root/scripts/faults/run.sh" "$level"
fi

if [ "$failed" -ne 0 ]; then
  echo "OWN CHECKS FAIL $level" | tee -a "$out/verdicts.txt"
  exit 1
fi
echo "OWN CHECKS PASS $level" | tee -a "$out/verdicts.txt"
