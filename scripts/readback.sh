#!/usr/bin/env bash
# usage: scripts/readback.sh [VIEWS [SIGNOFF]]
# VIEWS defaults to build/views and SIGNOFF to build/signoff/ledger_mlpb; exit 1 when
# a file is missing or a tool or report fails, 2 when a view differs from the sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/views}
signoff=${2:-build/signoff/ledger_mlpb}
database=${READBACK_ODB:-build/flow/6_final.odb}
out=${READBACK_OUT:-build/readback}
threads=${THREADS:-3}
top=ledger_mlpb
modes="func shift"
corners="SS TT FF"

fail() {
    echo "READBACK ERROR: $*" >&2
    exit 1
}

# every view, and every sign-off report that the comparison reads
needed=("$views/$top.gds" "$views/$top.lef" "$views/$top.v" "$views/$top.spef" "$database" "$signoff/report.json")
for mode in $modes; do
    needed+=("$views/${top}_$mode.sdc")
    for corner in $corners; do
        needed+=("$views/${top}_${mode}_$corner.lib" "$views/${top}_${mode}_${corner}_min.lib")
        for report in setup.rpt hold.rpt sta.tsv; do
            needed+=("$signoff/timing/$mode/$corner/$report")
        done
    done
done
for file in "${needed[@]}"; do
    [ -s "$file" ] || fail "missing or empty: $file"
done
for tool in openroad sta tclsh; do
    command -v $tool >/dev/null || fail "$tool is missing"
done
mkdir -p "$out"
rm -f "$out"/*
export READBACK_VIEWS=$views READBACK_OUT=$out TMPDIR=/tmp

# the GDS must be the file that the sign-off run judged
sha256sum "$views/$top.gds" | cut -d' ' -f1 > "$out/gds.sha256" || fail "no checksum of $views/$top.gds"

# abstract and database pins
PINS_LEF=$views/$top.lef openroad -exit -no_init -threads 1 scripts/readback/pins.tcl > "$out/pins_lef.log" 2>&1 \
    || fail "reading the abstract failed, see $out/pins_lef.log"
PINS_ODB=$database openroad -exit -no_init -threads 1 scripts/readback/pins.tcl > "$out/pins_database.log" 2>&1 \
    || fail "reading the database failed, see $out/pins_database.log"

# the sign-off run's reference register of each clock at a corner
references() {
    local found
    found=$(awk -F'\t' '$1 == "reference" { print $2, $3 }' "$signoff/timing/$1/$2/sta.tsv")
    [ "$(echo "$found" | wc -l)" -eq 2 ] || fail "no reference register for both clocks in $signoff/timing/$1/$2/sta.tsv"
    echo "$found"
}

# netlist, SPEF and SDC, one corner a session, with the SDC as delivered and with the
# sign-off run's own reference registers
jobs=()
for mode in $modes; do
    for corner in $corners; do
        refs=$(references $mode $corner) || exit 1
        for label in delivered signoff_references; do
            jobs+=("$mode $corner $label")
        done
        echo "$refs" > "$out/references_${mode}_$corner.txt"
    done
done
run_netlist() {
    local mode=$1 corner=$2 label=$3 extra=()
    [ "$label" = signoff_references ] && extra=(READBACK_SIGNOFF_REFERENCES=1)
    env "${extra[@]}" MODE=$mode CORNER=$corner READBACK_REFERENCES="$(cat "$out/references_${mode}_$corner.txt")" \
        sta -no_init -exit -threads 1 scripts/readback/netlist.tcl > "$out/netlist_${mode}_${corner}_$label.log" 2>&1
}
pids=()
names=()
for job in "${jobs[@]}"; do
    run_netlist $job &
    pids+=($!)
    names+=("$job")
    if [ ${#pids[@]} -ge "$threads" ]; then
        wait "${pids[0]}" || fail "netlist timing ${names[0]} failed, see $out"
        pids=("${pids[@]:1}")
        names=("${names[@]:1}")
    fi
done
for i in "${!pids[@]}"; do
    wait "${pids[$i]}" || fail "netlist timing ${names[$i]} failed, see $out"
done

# each Liberty model in a parent of its own, against the sign-off run's reference arrivals
for mode in $modes; do
    for corner in $corners; do
        arrivals=$(awk -v mode=$mode -v corner=$corner '$1 == "REFERENCE" && $2 == mode && $3 == corner && $4 == "signoff" { print $5, $7, $8 }' \
            "$out/netlist_${mode}_${corner}_delivered.log")
        [ "$(echo "$arrivals" | wc -l)" -eq 2 ] || fail "no reference arrivals in $out/netlist_${mode}_${corner}_delivered.log"
        MODE=$mode CORNER=$corner READBACK_REFERENCES="$arrivals" sta -no_init -exit -threads 1 scripts/readback/liberty.tcl \
            > "$out/liberty_${mode}_$corner.log" 2>&1 || fail "Liberty read-back $mode $corner failed, see $out/liberty_${mode}_$corner.log"
    done
done

tclsh scripts/readback/compare.tcl "$out" "$signoff" "$modes" "$corners"
