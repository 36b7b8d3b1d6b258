#!/usr/bin/env bash
# ==============================================================================
# own_checks.sh
# Project checks of one signed-off level
# ==============================================================================

# Usage: scripts/own_checks.sh LEVEL
# Logs and the verdict table go to build/checks/LEVEL.

set -uo pipefail

level=${1:?level, nlc_asap7 or nlc_sg13g2}
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/$level
mkdir -p "$out"

case $level in
  nlc_asap7)  platform=asap7 ;;
  nlc_sg13g2) platform=ihp-sg13g2 ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac
results=$root/build/$level/results/$platform/$level
terms=$(sed -n 's/.*"NLC_TERMS": *\([0-9]*\).*/\1/p' "$root/designs/$level.json")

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
run_check floorplan_final env CHECK_ODB="$results/eco/6_final.odb" CHECK_SITES="$results/base/slice_sites.txt" \
  CHECK_STAGE=final bash "$root/scripts/check_floorplan.sh" "$level"

run_check scan_shift bash "$root/scripts/scan_shift/run.sh" "$level" "$results/eco/6_final.odb"
run_check four_state bash "$root/scripts/four_state/run.sh" "$terms"
run_check faults bash "$root/scripts/faults/run.sh" "$level"

if [ "$failed" -ne 0 ]; then
  echo "OWN CHECKS FAIL $level" | tee -a "$out/verdicts.txt"
  exit 1
fi
echo "OWN CHECKS PASS $level" | tee -a "$out/verdicts.txt"
