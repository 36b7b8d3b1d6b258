#!/usr/bin/env bash
# ==============================================================================
# check_floorplan.sh
# Floorplan check of one level's placed database
# ==============================================================================

# Usage: scripts/check_floorplan.sh LEVEL [WORK_HOME]
# CHECK_ODB and CHECK_SITES in the environment point at other files.

set -euo pipefail

level=${1:?level, nlc_asap7 or nlc_sg13g2}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${2:-$root/build/$level}

case $level in
  nlc_asap7)  kit=asap7  ;;
  nlc_sg13g2) kit=sg13g2 ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

# The run target gives the script the level's flow settings.
exec make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
  DESIGN_CONFIG="$root/flow/$kit/config.mk" \
  WORK_HOME="$work" \
  NUM_CORES=4 \
  OPENROAD_EXE="$(command -v openroad)" \
  run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=check_floorplan
