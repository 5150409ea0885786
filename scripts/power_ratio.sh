#!/usr/bin/env bash
# usage: scripts/power_ratio.sh NETLIST PARASITICS
# PARASITICS is the SPEF of the routed design, or the placed database that NETLIST was
# written from, whose wires are then estimated from placement
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "POWER FAIL: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/power_ratio.sh NETLIST PARASITICS"
netlist=$1
parasitics=$2
build=${POWER_BUILD:-build/power}
threads=${THREADS:-3}
idle_limit_pct=15
half_limit_pct=60
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$parasitics" ] || fail "no parasitics $parasitics"
for tool in verilator openroad python3; do
    command -v $tool >/dev/null || fail "$tool is missing"
done
mkdir -p "$build"

# gate-level bench, built again only when a source changed
scripts/scan/cell_models.sh "$netlist" "$build/cells.v" || fail "no cell models"
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
sources=("$build/cells.v" scripts/scan/clock_gate.sv tb/macros/*.sv "$netlist" "${bench[@]}" scripts/power/ledger_power_top.sv)
sum=$(sha256sum "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ "$sum" != "$(cat "$build/sim.stamp" 2>/dev/null)" ]; then
    rm -f "$build/sim.stamp"
    start=$SECONDS

    # the model is compiled without optimization, which halves the build, since reading the dump takes longer than the run
    verilator --binary --timing --trace --trace-depth 3 --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
        --top-module ledger_power_top --Mdir "$build/obj" -o power_sim --build-jobs "$threads" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" "${sources[@]}" \
        > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "bench build"; }
    echo "$sum" > "$build/sim.stamp"
    echo "power: bench built in $((SECONDS - start)) s"
fi

# each run once for its window, then again with the dut's activity piped to OpenSTA, because
# the full-load dump alone is about 5 GB; Verilator opens its dump without blocking, so it gets
# the pipe as an open descriptor and OpenSTA reads it as its standard input
for run in workload half_load idle; do
    start=$SECONDS
    "$build/obj/power_sim" +test=$run > "$build/$run.bench.log" 2>&1 || true
    grep -qx "BENCH PASS" "$build/$run.bench.log" || { grep "FAIL" "$build/$run.bench.log" | head -5; fail "$run: the bench does not pass on $netlist"; }
    from=$(awk '$1 == "FIGURE" && $2 == "power_from_ns" { print $3 }' "$build/$run.bench.log")
    to=$(awk '$1 == "FIGURE" && $2 == "power_to_ns" { print $3 }' "$build/$run.bench.log")
    [[ $from =~ ^[0-9]+$ && $to =~ ^[0-9]+$ && $to -gt $from ]] || fail "$run: no power window printed"

    set +e
    "$build/obj/power_sim" +test=$run +power_from_ns=$from +power_to_ns=$to +power_dump=/dev/fd/3 \
        3>&1 > "$build/$run.dump.log" 2>&1 \
        | POWER_NETLIST=$netlist POWER_PARASITICS=$parasitics POWER_VCD=/dev/stdin POWER_SCOPE=ledger_power_top/bench/dut \
            openroad -exit -no_init -threads 1 scripts/power/report_power.tcl > "$build/$run.power.log" 2>&1
    status=("${PIPESTATUS[@]}")
    set -e
    [ "${status[0]}" -eq 0 ] && grep -q "^POWER window $from to $to ns dumped" "$build/$run.dump.log" \
        || { tail -5 "$build/$run.dump.log"; fail "$run: the dump did not cover $from to $to ns"; }
    [ "${status[1]}" -eq 0 ] || { tail -5 "$build/$run.power.log"; fail "$run: power analysis"; }
    echo "power: $run from $from to $to ns, $((SECONDS - start)) s"
done

# figures and ratios
python3 - "$build" "$idle_limit_pct" "$half_limit_pct" <<'EOF'
import sys

build, idle_limit, half_limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
power = {}
for run in ("workload", "half_load", "idle"):
    lines = [line.split() for line in open(f"{build}/{run}.power.log") if line.startswith("POWER ")]
    if run == "workload":
        for words in lines:
            if words[1] == "parasitics":
                print("power:", " ".join(words[1:]))
            if words[1] == "macro":
                print(f"power: macro {words[2]} ({words[3]}) {float(words[4]):.3f} mW, not counted")
    annotated = [words for words in lines if words[1] == "annotated"]
    cells = [words for words in lines if words[1] == "standard_cells"]
    if not annotated or not cells:
        sys.exit(f"POWER FAIL: {run}: no figures in {build}/{run}.power.log")
    share = int(annotated[0][2]) / int(annotated[0][4])
    if share < 0.95:
        sys.exit(f"POWER FAIL: {run}: activity for {100 * share:.1f}% of pins only")
    power[run] = float(cells[0][2])
    groups = ", ".join(f"{words[2]} {float(words[3]):.3f}" for words in lines if words[1] == "group")
    print(f"power: {run} {power[run]:.3f} mW in standard cells ({groups}), activity on {100 * share:.1f}% of pins")

if power["workload"] <= 0:
    sys.exit("POWER FAIL: no full-load power")
failed = False
for run, limit in (("idle", idle_limit), ("half_load", half_limit)):
    ratio = 100 * power[run] / power["workload"]
    verdict = "PASS" if ratio <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"POWER {verdict} {run} / workload {ratio:.1f}%, limit {limit:.0f}%")
print("POWER FAIL" if failed else "POWER PASS")
sys.exit(1 if failed else 0)
EOF
