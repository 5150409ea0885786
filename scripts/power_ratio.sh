#!/usr/bin/env bash
# usage: scripts/power_ratio.sh NETLIST PARASITICS
# PARASITICS is the SPEF of the routed design, or the placed database that NETLIST was
# written from, whose wires are then estimated from placement; POWER_CORNERS lists the
# corners of the figures (TT FF by default), and the ratios are always taken at TT;
# POWER_DESIGN names the design file whose bench runs (design.json by default, eco/design.json
# for revision 1.1, whose bench reads its INFO.REVISION)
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
corners=${POWER_CORNERS:-TT FF}
idle_limit_pct=15
half_limit_pct=60
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$parasitics" ] || fail "no parasitics $parasitics"
[[ " $corners " == *" TT "* ]] || fail "the ratios are taken at TT, which POWER_CORNERS ($corners) leaves out"
for corner in $corners; do
    [[ $corner =~ ^(SS|TT|FF)$ ]] || fail "no corner $corner in the kit"
done
for tool in verilator openroad python3; do
    command -v $tool >/dev/null || fail "$tool is missing"
done
mkdir -p "$build"

# gate-level bench, built again only when a source changed
scripts/scan/cell_models.sh "$netlist" "$build/cells.v" || fail "no cell models"
design=${POWER_DESIGN:-design.json}
[ -f "$design" ] || fail "no design file $design"
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
[ ${#bench[@]} -gt 0 ] || fail "$design names no bench files"
for file in "${bench[@]}"; do
    [ -f "$file" ] || fail "no bench file $file"
done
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

# each run once for its window, then again with the dut's activity piped to one OpenSTA
# session per corner, because the full-load dump alone is about 5 GB; Verilator opens its dump
# without blocking, so it gets the pipe as an open descriptor, and tee feeds a fifo per corner
# that each session reads as its standard input
for run in workload half_load idle; do
    start=$SECONDS
    "$build/obj/power_sim" +test=$run > "$build/$run.bench.log" 2>&1 || true
    grep -qx "BENCH PASS" "$build/$run.bench.log" || { grep "FAIL" "$build/$run.bench.log" | head -5; fail "$run: the bench does not pass on $netlist"; }
    from=$(awk '$1 == "FIGURE" && $2 == "power_from_ns" { print $3 }' "$build/$run.bench.log")
    to=$(awk '$1 == "FIGURE" && $2 == "power_to_ns" { print $3 }' "$build/$run.bench.log")
    [[ $from =~ ^[0-9]+$ && $to =~ ^[0-9]+$ && $to -gt $from ]] || fail "$run: no power window printed"

    fifos=()
    sessions=()
    for corner in $corners; do
        fifo=$build/$run.$corner.fifo
        rm -f "$fifo" "$build/$run.$corner.power.log"
        mkfifo "$fifo"
        POWER_CORNER=$corner POWER_NETLIST=$netlist POWER_PARASITICS=$parasitics POWER_VCD=/dev/stdin \
            POWER_SCOPE=ledger_power_top/bench/dut \
            openroad -exit -no_init -threads 1 scripts/power/report_power.tcl \
            < "$fifo" > "$build/$run.$corner.power.log" 2>&1 &
        sessions+=($!)
        fifos+=("$fifo")
    done

    set +e
    "$build/obj/power_sim" +test=$run +power_from_ns=$from +power_to_ns=$to +power_dump=/dev/fd/3 \
        3>&1 > "$build/$run.dump.log" 2>&1 \
        | tee "${fifos[@]}" > /dev/null
    status=("${PIPESTATUS[@]}")
    analysis=()
    for session in "${sessions[@]}"; do
        wait "$session"
        analysis+=($?)
    done
    set -e
    rm -f "${fifos[@]}"
    index=0
    for corner in $corners; do
        [ "${analysis[$index]}" -eq 0 ] || { tail -5 "$build/$run.$corner.power.log"; fail "$run: power analysis at $corner"; }
        index=$((index + 1))
    done
    [ "${status[0]}" -eq 0 ] && [ "${status[1]}" -eq 0 ] && grep -q "^POWER window $from to $to ns dumped" "$build/$run.dump.log" \
        || { tail -5 "$build/$run.dump.log"; fail "$run: the dump did not cover $from to $to ns"; }
    echo "power: $run from $from to $to ns, $((SECONDS - start)) s"
done

# figures by corner, then the ratios at TT
python3 - "$build" "$corners" "$idle_limit_pct" "$half_limit_pct" <<'PYTHON'
import os
import sys

build, corners = sys.argv[1], sys.argv[2].split()
idle_limit, half_limit = float(sys.argv[3]), float(sys.argv[4])
runs = ("workload", "half_load", "idle")
needed = ("clock", "sequential", "combinational", "leakage", "standard_cells", "macros")
figures = {}
for run in runs:
    for corner in corners:
        log = f"{build}/{run}.{corner}.power.log"
        if not os.path.isfile(log):
            sys.exit(f"POWER FAIL: {run}: no {log}")
        lines = [line.split() for line in open(log) if line.startswith("POWER ")]
        if ["POWER", "corner", corner] not in lines:
            sys.exit(f"POWER FAIL: {run}: {log} has no figures at {corner}")
        annotated = [words for words in lines if words[1] == "annotated"]
        if not annotated:
            sys.exit(f"POWER FAIL: {run}: no activity count in {log}")
        share = int(annotated[0][2]) / int(annotated[0][4])
        if share < 0.95:
            sys.exit(f"POWER FAIL: {run}: activity for {100 * share:.1f}% of pins only at {corner}")
        values = {}
        for words in lines:
            if words[1] == "group":
                values[words[2]] = float(words[3])
            elif words[1] in needed:
                values[words[1]] = float(words[2])
            elif words[1] == "parasitics" and run == "workload" and corner == "TT":
                print("power:", " ".join(words[1:]))
            elif words[1] == "macro" and run == "workload" and corner == "TT":
                print(f"power: macro {words[2]} ({words[3]}) {float(words[4]):.3f} mW at TT, estimate")
        missing = [name for name in needed if name not in values]
        if missing:
            sys.exit(f"POWER FAIL: {run}: no {', '.join(missing)} in {log}")
        figures[corner, run] = values
    print(f"power: {run} activity on {100 * share:.1f}% of pins")

# split table
print(f"power: {'mW':<13} {'clock':>6}  {'registers':>9}  {'combinational':>13}  {'cells':>6}  {'leakage':>7}  "
      f"{'macros*':>7}  {'total*':>6}")
for corner in corners:
    for run in runs:
        values = figures[corner, run]
        print(f"power: {corner} {run:<10} {values['clock']:6.3f}  {values['sequential']:9.3f}  "
              f"{values['combinational']:13.3f}  {values['standard_cells']:6.3f}  {values['leakage']:7.3f}  "
              f"{values['macros']:7.3f}  {values['standard_cells'] + values['macros']:6.3f}")
print("power: * estimate, from the typical-only SRAM views")

full = figures["TT", "workload"]["standard_cells"]
if full <= 0:
    sys.exit("POWER FAIL: no full-load power")
failed = False
for run, limit in (("idle", idle_limit), ("half_load", half_limit)):
    ratio = 100 * figures["TT", run]["standard_cells"] / full
    verdict = "PASS" if ratio <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"POWER {verdict} {run} / workload {ratio:.1f}%, limit {limit:.0f}%")
print("POWER FAIL" if failed else "POWER PASS")
sys.exit(1 if failed else 0)
PYTHON
