#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

liberty_dir=${LIBERTY_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
jobs=${JOBS:-3}
timeout=${SHIFT_TIMEOUT:-300}
out=build/scansim

declare -A netlist=(
    [bre_slice]=build/bre_slice/final.v
    [bre_search]=build/bre_search/final.v
    [bre_top]=build/bre_top/final.v
)
declare -A parts=(
    [bre_slice]="bre_slice"
    [bre_search]="bre_search"
    [bre_top]="bre_top bre_slice bre_search"
)

# ARGUMENTS
levels=()
while (( $# )); do
    case $1 in
        -n)
            shift
            [[ ${1:-} == *=* ]] || { echo "usage: scripts/scan_shift.sh [-n level=netlist]... [level[=netlist] ...]" >&2; exit 1; }
            netlist[${1%%=*}]=${1#*=}
            ;;
        *=*)
            netlist[${1%%=*}]=${1#*=}
            levels+=("${1%%=*}")
            ;;
        *)
            levels+=("$1")
            ;;
    esac
    shift
done
(( ${#levels[@]} )) || levels=(bre_slice bre_search bre_top)

for tool in python3 yosys verilator timeout; do
    command -v "$tool" > /dev/null || { echo "scan shift: $tool is not on PATH" >&2; exit 1; }
done

# ONE LEVEL
# Sets reason on a failure.
run_level() {
    local level=$1
    local build=$out/$level
    local files=()
    local part
    for part in ${parts[$level]}; do
        if [[ ! -s ${netlist[$part]} ]]; then
            reason="netlist ${netlist[$part]} of $part is missing"
            return 1
        fi
        files+=("${netlist[$part]}")
    done
    rm -rf "$build"
    mkdir -p "$build"
    echo "scan shift: $level from ${files[*]}"

    # Cell models
    reason="cell models"
    python3 tests/scan/cell_models.py --liberty-dir "$liberty_dir" --own tests/scan/scan_cells.sv \
        --out "$build" "${files[@]}" || return 1
    yosys -q -l "$build/yosys.log" -p "read_liberty $build/cells.lib; write_verilog -noattr $build/cells.v" \
        > /dev/null || { tail -n 20 "$build/yosys.log"; return 1; }

    # Chain trace
    # The simulation still runs on a broken trace, so that both views of the
    # fault are in the log.
    local traced=pass
    reason="chain trace"
    python3 tests/scan/trace_chains.py --cells "$build/cells.json" --level "$level" \
        --bench "$build/scan_bench.svh" "${files[@]}" 2>&1 | tee "$build/trace.log" || traced=fail
    [[ -s $build/scan_bench.svh ]] || return 1

    # Shift simulation
    reason="Verilator build"
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --x-assign unique --x-initial unique --top-module scan_shift_tb -I"$build" \
        --Mdir "$build/obj" -o sim "$build/cells.v" "$build/physical.v" tests/scan/scan_cells.sv \
        "${files[@]}" tests/scan/scan_shift_tb.sv > "$build/verilator.log" 2>&1 \
        || { tail -n 20 "$build/verilator.log"; return 1; }
    reason="simulation crashed or timed out"
    timeout "$timeout" "$build/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 > "$build/sim.log" 2>&1 \
        || { tail -n 20 "$build/sim.log"; return 1; }
    grep -v '^- ' "$build/sim.log"

    local simulated=fail
    grep -q "^SCAN SHIFT $level PASS" "$build/sim.log" && simulated=pass
    reason="trace $traced, simulation $simulated"
    [[ $traced == pass && $simulated == pass ]]
}

status=0
summary=()
for level in "${levels[@]}"; do
    if [[ -z ${parts[$level]:-} ]]; then
        echo "scan shift: unknown level $level" >&2
        status=1
        continue
    fi
    start=$SECONDS
    reason=""
    if run_level "$level"; then
        result=PASS
    else
        result=FAIL
        status=1
    fi
    summary+=("$(printf '%-10s %s in %d s (%s)' "$level" "$result" $((SECONDS - start)) "$reason")")
done

echo
printf '%s\n' "${summary[@]}"
exit $status
