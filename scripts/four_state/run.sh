#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state Icarus reset check of the top
# ============================================================================

# Usage: run.sh [TERMS ...]   (default: $NLC_TERMS, else 10)

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
failed=0

if [ "$#" -eq 0 ]; then
  set -- "${NLC_TERMS:-10}"
fi

for terms in "$@"; do
  out_dir=${OUT_DIR:-$root/build/four_state}/terms_$terms
  mkdir -p "$out_dir"

  # Build
  if ! iverilog -g2012 -DNLC_TERMS="$terms" -s four_state_tb -o "$out_dir/four_state.vvp" \
      "$here/four_state_tb.sv" "$rtl_dir"/*.sv > "$out_dir/iverilog.log" 2>&1; then
    cat "$out_dir/iverilog.log"
    echo "FOUR-STATE FAIL TERMS=$terms: iverilog could not build the design"
    failed=1
    continue
  fi

  # Simulate
  timeout 1800 vvp -n "$out_dir/four_state.vvp" > "$out_dir/vvp.log" 2>&1
  status=$?
  cat "$out_dir/vvp.log"
  if [ "$status" -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$out_dir/vvp.log"; then
    echo "FOUR-STATE FAIL TERMS=$terms: vvp exit status $status"
    failed=1
  fi
done

exit "$failed"
