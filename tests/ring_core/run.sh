#!/usr/bin/env bash
# usage: tests/ring_core/run.sh SOURCE_DIR
# saturation of the job counters in ledger_ring_core alone (Icarus), on the
# patched copy of rtl/ and tb/ in SOURCE_DIR, for example build/eco/src
set -euo pipefail
cd "$(dirname "$0")/../.."

source_dir=${1:?usage: tests/ring_core/run.sh SOURCE_DIR}
build=${RING_CORE_BUILD:-build/ring_core}
mkdir -p "$build"
command -v iverilog >/dev/null || { echo "RING CORE FAIL: iverilog is missing"; exit 1; }

sources=("$source_dir/rtl/ledger_sync.sv" "$source_dir/rtl/ledger_clock_gate.sv"
         "$source_dir/rtl/ledger_ring_core.sv" "$source_dir/tb/ledger_ring_core_tb.sv")
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "RING CORE FAIL: no $file"; exit 1; }
done

# the clock gate wrapper holds a kit cell, whose RVT model serves here
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
iverilog -g2012 -gno-specify -o "$build/ring_core.vvp" -s ledger_ring_core_tb \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${sources[@]}" \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "RING CORE FAIL: compile"; exit 1; }
vvp -n "$build/ring_core.vvp" > "$build/run.log" 2>&1 || true
grep -v "^VCD" "$build/run.log" | grep -E "^(FAIL|reference)" || true
verdict=$(grep "^RING CORE" "$build/run.log" | tail -1 || true)
[ -n "$verdict" ] || { tail -20 "$build/run.log"; echo "RING CORE FAIL: no verdict"; exit 1; }
echo "$verdict"
[ "$verdict" = "RING CORE PASS" ]
