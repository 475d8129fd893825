#!/bin/bash
# Four-state reset check in Icarus. Usage: run.sh RTL_DIR OUT_DIR
set -euo pipefail
rtl="$1"
out="$2"
here="$(dirname "$0")"
mkdir -p "$out"

iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
    "$rtl/tdmr_pkg.sv" $(ls "$rtl"/*.sv | grep -v tdmr_pkg.sv) \
    macros/*.sv "$here/icgx1_model.v" "$here/four_state_tb.sv" > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    echo "FOUR-STATE FAIL: the simulation did not build"
    exit 1
}
vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || true
grep "FOUR-STATE" "$out/sim.log" | head -12
grep -q "^FOUR-STATE PASS" "$out/sim.log"
