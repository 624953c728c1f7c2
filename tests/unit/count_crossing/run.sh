#!/usr/bin/env bash
# ============================================================================
# run.sh    Count crossing test with a mixed Gray count
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE="$ROOT/tests/unit/count_crossing"
BUILD=${BUILD:-$ROOT/build/unit_count_crossing}
mkdir -p "$BUILD"

mapfile -t DESIGN < <(python3 -c "import json; print('\n'.join(json.load(open('$ROOT/design.json'))['files']))")
SOURCES=(
    "${DESIGN[@]/#/$ROOT/}"
    "$ROOT"/tb/models/sky130_sram_*.v
    "$ROOT/tests/unit/ifft/sky130_fd_sc_hd__sdlclkp_4.v"
    "$HERE/count_crossing_tb.sv"
)

if ! iverilog -g2012 -s count_crossing_tb -o "$BUILD/count_crossing_tb.vvp" "${SOURCES[@]}" > "$BUILD/build.log" 2>&1; then
    grep -v "sorry: constant selects\|warning:" "$BUILD/build.log" >&2
    exit 2
fi
vvp -n "$BUILD/count_crossing_tb.vvp" | tee "$BUILD/simulation.log"
grep -q "^COUNT CROSSING PASS" "$BUILD/simulation.log"
