#!/usr/bin/env bash
# ============================================================================
# run.sh    SYMBOL_REPORT latency test against cycles counted in the design
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE="$ROOT/tests/unit/symbol_latency"
BUILD=${BUILD:-$ROOT/build/unit_symbol_latency}
mkdir -p "$BUILD"

mapfile -t DESIGN < <(python3 -c "import json; print('\n'.join(json.load(open('$ROOT/design.json'))['files']))")
SOURCES=(
    "${DESIGN[@]/#/$ROOT/}"
    "$ROOT"/tb/models/sky130_sram_*.v
    "$ROOT/tests/unit/ifft/sky130_fd_sc_hd__sdlclkp_4.v"
    "$HERE/symbol_latency_tb.sv"
)

if ! iverilog -g2012 -s symbol_latency_tb -o "$BUILD/symbol_latency_tb.vvp" "${SOURCES[@]}" > "$BUILD/build.log" 2>&1; then
    grep -v "sorry: constant selects\|warning:" "$BUILD/build.log" >&2
    exit 2
fi
vvp -n "$BUILD/symbol_latency_tb.vvp" | tee "$BUILD/simulation.log"
grep -q "^SYMBOL LATENCY PASS" "$BUILD/simulation.log"
