#!/usr/bin/env bash
# usage: flow/eco_repair_route.sh (with ECO_BUILD, OPENROAD and THREADS set)
# runs flow/eco_repair_route.tcl; when the detailed router stops on a pin without an access
# point (DRT-1231), that pin goes into 7_6_route_extra.txt, so that the nets on its cell lose
# their wires as well, and the route runs again, at most attempts times
set -uo pipefail
cd "$(dirname "$0")/.."

attempts=6
build=${ECO_BUILD:?ECO_BUILD is not set}
extra=$build/7_6_route_extra.txt
: > "$extra"
rm -f "$build/7_6_repair.odb" "$build/7_6_repair.spef"
"$OPENROAD" -python -exit -no_init flow/eco_repair_blocked.py || exit 1
for attempt in $(seq 1 $attempts); do
    log=$build/logs/eco_repair_route.$attempt.log
    echo "eco_repair_route: attempt $attempt, log in $log"
    "${OPENROAD:?OPENROAD is not set}" -exit -no_init -threads "${THREADS:?THREADS is not set}" \
        flow/eco_repair_route.tcl > "$log" 2>&1
    status=$?
    grep '^eco_repair_route:' "$log"
    if [ $status -eq 0 ] && [ -s "$build/7_6_repair.spef" ]; then
        exit 0
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1 | tr -d '\\')
    if [ -z "$pin" ]; then
        tail -30 "$log"
        echo "eco_repair_route: attempt $attempt failed, and not on a pin without access"
        exit 1
    fi
    if grep -qxF "$pin" "$extra"; then
        echo "eco_repair_route: $pin stays without access after its cell's nets were routed again"
        exit 1
    fi
    echo "$pin" >> "$extra"
    echo "eco_repair_route: $pin has no access point, its cell's nets are routed too"
done
echo "eco_repair_route: no clean route after $attempts attempts"
exit 1
