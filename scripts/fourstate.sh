#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

RTL_DIR=${RTL_DIR:-rtl}
OUT_DIR=${OUT_DIR:-build/fourstate}
SIM_SECONDS=${SIM_SECONDS:-900}
LEVELS=(bre_slice bre_search bre_top)
if [ "$#" -gt 0 ]; then
    LEVELS=("$@")
fi

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || { echo "fourstate: $tool is not on PATH" >&2; exit 1; }
done
[ -d "$RTL_DIR" ] || { echo "fourstate: no RTL folder $RTL_DIR" >&2; exit 1; }
for level in "${LEVELS[@]}"; do
    [ -f "designs/$level.json" ] || { echo "fourstate: no design file designs/$level.json" >&2; exit 1; }
done
echo "fourstate: $(iverilog -V 2>&1 | head -n 1)"

status=0
for level in "${LEVELS[@]}"; do
    work=$OUT_DIR/$level
    rm -rf "$work"
    mkdir -p "$work"

    # SOURCES
    sources=()
    for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json"); do
        sources+=("$RTL_DIR/${file#rtl/}")
    done

    # COMPILE
    if ! iverilog -g2012 -o "$work/sim.vvp" -s "${level}_fourstate_tb" "${sources[@]}" \
            tests/models/kit_cells.sv "tests/fourstate/${level}_fourstate_tb.sv" > "$work/compile.log" 2>&1; then
        echo "FOURSTATE FAIL $level: iverilog did not compile, see $work/compile.log" >&2
        grep -i error "$work/compile.log" | head -n 10 >&2 || true
        status=1
        continue
    fi

    # SIMULATE
    # A hang, a crash or a run without its verdict line fails.
    if timeout "$SIM_SECONDS" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 \
            && grep -q "^FOURSTATE PASS $level" "$work/sim.log"; then
        grep "^FOURSTATE PASS" "$work/sim.log"
    else
        grep "^FOURSTATE FAIL" "$work/sim.log" >&2 \
            || { echo "FOURSTATE FAIL $level: no verdict, see $work/sim.log" >&2; tail -n 5 "$work/sim.log" >&2; }
        status=1
    fi
done

if [ "$status" -ne 0 ]; then
    echo "fourstate: FAIL" >&2
    exit 1
fi
echo "fourstate: PASS"
