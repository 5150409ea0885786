#!/usr/bin/env bash
# usage: scripts/scan_flush.sh NETLIST CHAINS
# shifts a pattern through every scan chain of a gate-level netlist in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/scan_flush.sh NETLIST CHAINS"
netlist=$1
chains=$2
build=${SCAN_BUILD:-build/scan}
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
command -v iverilog >/dev/null || fail "iverilog is missing"
mkdir -p "$build"

# chain lengths and parities
plusargs=()
rows=0
while read -r index clock flops inverted; do
    [ "$index" = chain ] && continue
    [[ $index =~ ^[0-9]+$ && $flops =~ ^[0-9]+$ && $inverted =~ ^[01]$ && $clock =~ ^(clk|ring_clk)$ ]] \
        || fail "unreadable line in $chains: $index $clock $flops $inverted"
    [ "$index" -eq "$rows" ] || fail "chain $index out of order in $chains"
    [ $((flops % 2)) -eq "$inverted" ] || fail "chain $index: $flops flops with inverted $inverted"
    [ "$clock" = "$([ "$index" -eq 15 ] && echo ring_clk || echo clk)" ] || fail "chain $index is on $clock"
    plusargs+=("+length$index=$flops" "+inverted$index=$inverted")
    rows=$((rows + 1))
done < "$chains"
[ $rows -eq 16 ] || fail "$chains lists $rows chains, not 16"

scripts/scan/cell_models.sh "$netlist" "$build/cells.v" || fail "no cell models"

# Icarus, because it builds the 60,000-cell netlist in seconds where Verilator took six minutes,
# and its four states show an open scan input as an unknown scan_out
start=$SECONDS
iverilog -g2012 -o "$build/scan.vvp" -s ledger_scan_tb \
    "$build/cells.v" scripts/scan/clock_gate.sv tb/macros/*.sv "$netlist" scripts/scan/ledger_scan_tb.sv \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile"; }
vvp -n "$build/scan.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1 || true
echo "scan: $((SECONDS - start)) s in Icarus"
grep -E "^(SCAN|chain)" "$build/run.log" || { tail -20 "$build/run.log"; fail "no verdict"; }
[ "$(grep -c '^SCAN PASS chain' "$build/run.log")" -eq 16 ] || exit 1
grep "^SCAN" "$build/run.log" | tail -1 | grep -qx "SCAN PASS" || fail "no overall verdict"
