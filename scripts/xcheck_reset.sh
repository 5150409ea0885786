#!/usr/bin/env bash
# usage: scripts/xcheck_reset.sh [netlist.v]
# four-state reset check in Icarus: no control output may be unknown after either reset
set -euo pipefail
cd "$(dirname "$0")/.."

build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"
command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog is missing"; exit 1; }

# the kit ships RVT models only, so a netlist of every flavour takes models made from the Liberty
if [ $# -ge 1 ]; then
    [ -f "$1" ] || { echo "XCHECK FAIL: no netlist $1"; exit 1; }
    scripts/scan/cell_models.sh "$1" "$build/cells.v" || { echo "XCHECK FAIL: no cell models"; exit 1; }
    models=("$build/cells.v" scripts/scan/clock_gate.sv)
    sources=("$1")
else
    cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
    models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -gno-specify -gsupported-assertions -o "$build/xcheck.vvp" -s ledger_xcheck_tb \
    "${models[@]}" tb/macros/*.sv "${sources[@]}" tests/xcheck/ledger_xcheck_tb.sv \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }
vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
grep "^XCHECK" "$build/run.log" || { tail -20 "$build/run.log"; echo "XCHECK FAIL: no verdict"; exit 1; }
grep "^XCHECK" "$build/run.log" | tail -1 | grep -qx "XCHECK PASS"
