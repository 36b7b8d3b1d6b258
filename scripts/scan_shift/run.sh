#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Scan shift simulation of a stitched database
# ==============================================================================

# Usage: scripts/scan_shift/run.sh LEVEL [ODB]
# Without ODB the newest stitched database of the level is taken, from the
# variant in FLOW_VARIANT if that is set.

set -uo pipefail

level=${1:?level, nlc_asap7 or nlc_sg13g2}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=4
chains=8

fail() {
  echo "SCAN SHIFT FAIL $level: $*"
  exit 1
}

case $level in
  nlc_asap7)  kit=asap7  platform=asap7      period_ps=10000 ;;
  nlc_sg13g2) kit=sg13g2 platform=ihp-sg13g2 period_ps=40000 ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

for tool in openroad yosys verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ==============================================================================
# Database
# ==============================================================================

# Chains are stitched after the skip-IO global placement (3_1)
odb=${2:-}
if [ -z "$odb" ]; then
  results=$root/build/$level/results/$platform/$level
  odb=$(ls -t "$results"/${FLOW_VARIANT:-*}/{3_[1-5]_*,3_place,4_*,5_*,6_*}.odb 2> /dev/null | head -n 1)
fi
[ -n "$odb" ] && [ -f "$odb" ] || fail "no stitched database found"
odb=$(realpath "$odb")

out=${SCAN_SHIFT_OUT:-$root/build/scan_shift/$level}
rm -rf "$out"
mkdir -p "$out"
cd "$out" || fail "cannot enter $out"
echo "scan_shift: $level from $odb"
start=$SECONDS

# Scan settings and Liberty files as the flow sets them
flow_setting() {
  make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$root/flow/$kit/config.mk" WORK_HOME="$out/work" FLOW_HOME="$flow_home" \
    "print-$1" | sed -n "s/^$1: *//p"
}
for name in LIB_FILES SCAN_CELLS SCAN_IN_PIN SCAN_OUT_PIN SCAN_ENABLE_PIN; do
  value=$(flow_setting "$name")
  [ -n "$value" ] || fail "flow setting $name is empty"
  declare "$name=$(echo $value)"
done

# ==============================================================================
# Netlist and chains
# ==============================================================================

SCAN_ODB=$odb SCAN_NETLIST=$out/netlist.v SCAN_MASTERS=$out/masters.txt SCAN_TRACE=$out/chains.txt \
SCAN_CELLS=$SCAN_CELLS SCAN_IN_PIN=$SCAN_IN_PIN SCAN_OUT_PIN=$SCAN_OUT_PIN \
  timeout 600 openroad -threads "$threads" -no_init -no_splash -exit "$here/chains.tcl" > openroad.log 2>&1 \
  || { tail -n 20 openroad.log; fail "openroad could not trace the chains"; }

# ==============================================================================
# Cell models
# ==============================================================================

{
  for lib in $LIB_FILES; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "write_verilog -noattr $out/cells.v"
} > cells.ys
timeout 600 yosys -q -l yosys.log cells.ys > /dev/null 2>&1 \
  || { tail -n 20 yosys.log; fail "yosys could not read the Liberty files"; }

python3 "$here/scan_shift.py" prepare --trace chains.txt --masters masters.txt --models cells.v \
  --clock-gates clock_gates.v --table chains.json --scan-in-pin "$SCAN_IN_PIN" \
  --scan-out-pin "$SCAN_OUT_PIN" --scan-enable-pin "$SCAN_ENABLE_PIN" $LIB_FILES \
  || fail "no chain table"

# ==============================================================================
# Simulation
# ==============================================================================

# The pattern runs through the longest chain twice and 64 more bits
longest=$(python3 -c "import json; print(max(c['members'] for c in json.load(open('chains.json'))['chains']))")
cycles=$((2 * longest + 64))

timeout 900 verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -GPERIOD_PS="$period_ps" -CFLAGS -O1 \
  --Mdir obj_dir "$here/scan_shift_tb.sv" netlist.v cells.v clock_gates.v > verilator.log 2>&1 \
  || { grep -m 20 '%Error' verilator.log; fail "verilator could not build the testbench"; }

timeout 600 ./obj_dir/Vscan_shift_tb "+cycles=$cycles" > simulation.log 2>&1 \
  || { tail -n 20 simulation.log; fail "simulation stopped"; }

# ==============================================================================
# Check
# ==============================================================================

python3 "$here/scan_shift.py" check --table chains.json --simulation scan_shift.trace \
  --chains "$chains" --level "$level"
status=$?
echo "scan_shift: $((SECONDS - start)) s"
exit $status
