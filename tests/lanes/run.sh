#!/usr/bin/env bash
# usage: tests/lanes/run.sh SOURCE_DIR [LANES ...]
# the workload run of the testbench at other lane counts (5 and 6 by default),
# on the patched copy of rtl/ and tb/ in SOURCE_DIR, for example build/eco/src
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "LANES FAIL: $*"
    exit 1
}

source_dir=${1:?usage: tests/lanes/run.sh SOURCE_DIR [LANES ...]}
shift
lane_counts=${*:-5 6}
build=${LANES_BUILD:-build/lanes}
threads=${THREADS:-4}
for tool in verilator python3; do
    command -v $tool >/dev/null || fail "$tool is missing"
done
for lanes in $lane_counts; do
    [[ $lanes =~ ^[3-6]$ ]] || fail "LANES $lanes is outside 3 to 6"
done
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["files"]))')
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || fail "no files in eco/design.json"
counts=($lane_counts)
jobs=$(( threads / ${#counts[@]} ))
[ $jobs -ge 1 ] || jobs=1

# one lane count, its verdict as the last line
run_lanes() {
    local lanes=$1
    local folder=$build/L$lanes
    local start=$SECONDS
    local files=()
    local name
    rm -rf "$folder"
    mkdir -p "$folder"

    # cases from the reference model
    python3 model/gen_cases.py --lanes "$lanes" --case workload --output "$folder/cases" > "$folder/cases.log" 2>&1 \
        || { tail -5 "$folder/cases.log"; echo "LANES $lanes: no workload case"; return; }

    # the bench instantiates the top without parameters, so its LANES default is changed in a copy
    for file in "${rtl[@]}"; do
        name=$(basename "$file")
        [ -f "$source_dir/rtl/$name" ] || { echo "LANES $lanes: no $source_dir/rtl/$name"; return; }
        if [ "$name" = ledger_mlpb.sv ]; then
            sed "s/^  parameter int LANES = [0-9]*\$/  parameter int LANES = $lanes/" "$source_dir/rtl/$name" > "$folder/$name"
            grep -q "^  parameter int LANES = $lanes\$" "$folder/$name" || { echo "LANES $lanes: no LANES parameter in $name"; return; }
            files+=("$folder/$name")
        else
            files+=("$source_dir/rtl/$name")
        fi
    done
    for file in "${bench[@]}"; do
        name=$(basename "$file")
        [ -f "$source_dir/tb/$name" ] || { echo "LANES $lanes: no $source_dir/tb/$name"; return; }
        files+=("$source_dir/tb/$name")
    done

    # the bench's test tasks become one C++ file of about 20 MB, which takes over half an hour
    # to compile with optimization and about a minute without
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD --top-module ledger_mlpb_tb --Mdir "$folder/obj" -o bench --build-jobs "$jobs" \
        --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        scripts/scan/clock_gate.sv tests/lanes/clock_gate_cell.sv "$source_dir"/tb/macros/*.sv "${files[@]}" \
        > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; echo "LANES $lanes: bench build failed"; return; }

    # router at full rate, scratchpad always ready, each response two cycles after its request
    "$folder/obj/bench" +test=workload +cases="$folder/cases" +latency=2 +period_ns=1.0 > "$folder/run.log" 2>&1 || true
    grep -E "^(FAIL|FIGURE cycles_per_width)" "$folder/run.log" | head -10 || true
    if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$folder/run.log" | tail -1)" = "BENCH PASS" ]; then
        echo "LANES $lanes: BENCH PASS in $((SECONDS - start)) s"
    else
        echo "LANES $lanes: BENCH FAIL in $((SECONDS - start)) s (log $folder/run.log)"
    fi
}

# the lane counts side by side, since each build spends most of its time on one file
mkdir -p "$build"
for lanes in $lane_counts; do
    run_lanes "$lanes" > "$build/L$lanes.summary" 2>&1 &
done
wait

status=0
for lanes in $lane_counts; do
    cat "$build/L$lanes.summary"
    tail -1 "$build/L$lanes.summary" | grep -q "^LANES $lanes: BENCH PASS in " || status=1
done
[ $status -eq 0 ] && echo "LANES PASS" || echo "LANES FAIL"
exit $status
