#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=build/search_rtl
python3 tests/search/gen_partials.py "$build/data"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bre_search_test -Mdir "$build/obj" -o bre_search_test \
    rtl/bre_search*.sv rtl/bre_sram_256x128.sv rtl/bre_clock_gate.sv \
    tests/search/cells.sv tests/search/bre_search_test.sv \
    /opt/orfs/flow/platforms/asap7/verilog/fakeram_256x128.v > "$build/verilator.log" 2>&1

status=0
for mode in nominal dense backlog error reset; do
    for seed in 1 2; do
        "$build/obj/bre_search_test" +mode=$mode +seed=$seed > "$build/$mode.$seed.log" || true
        grep -E "^(mode|FAIL|TEST)" "$build/$mode.$seed.log" | head -5
        grep -q "^TEST PASS" "$build/$mode.$seed.log" || status=1
    done
done
exit $status
