#!/usr/bin/env bash
# Worst turnaround and snapshot period at every setting of the top's repeater
# parameters, with records checked against the reference model's case.
set -euo pipefail
cd "$(dirname "$0")/.."

turnaround_max=${TURNAROUND_MAX:-18}
period_max=${PERIOD_MAX:-530}
out=build/turnaround
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/bre_top.json"))["files"]))')

status=0
printf '%-26s %10s %12s %12s %s\n' setting turnaround "period mean" "period worst" records
for setting in "1 1" "0 0" "1 0" "0 1"; do
    set -- $setting
    build=$out/part$1_zoom$2
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -GPART_STAGES=$1 -GZOOM_STAGES=$2 --top-module turnaround_tb --Mdir "$build" -o sim \
        tests/models/kit_cells.sv $rtl tests/turnaround/turnaround_tb.sv > "$build.build.log" 2>&1 \
        || { tail -n 20 "$build.build.log"; exit 1; }
    "$build/sim" +case=workload > "$build.log" 2>&1
    turnaround=$(awk '/^TURNAROUND/ {print $3}' "$build.log")
    read -r mean worst < <(awk '/^PERIOD/ {print $3, $5}' "$build.log")
    records=$(awk '/^RECORDS/ {sub(",", "", $4); print $2 "/" $4 ", " $5 " mismatches"}' "$build.log")
    printf '%-26s %10s %12s %12s %s\n' "PART_STAGES=$1 ZOOM_STAGES=$2" "$turnaround" "$mean" "$worst" "$records"
    if [[ -z $turnaround || -z $mean ]]; then
        echo "turnaround: no figures in $build.log" >&2
        status=1
        continue
    fi
    if (( turnaround > turnaround_max )); then
        echo "turnaround: $turnaround cycles exceeds $turnaround_max" >&2
        status=1
    fi
    if awk -v m="$mean" -v l="$period_max" 'BEGIN {exit !(m > l)}'; then
        echo "turnaround: period $mean exceeds $period_max" >&2
        status=1
    fi
    if ! grep -q "^RECORDS \([0-9]*\) of \1, 0 mismatches" "$build.log"; then
        echo "turnaround: records differ from the model" >&2
        status=1
    fi
done
exit $status
