#!/usr/bin/env bash
# usage: scripts/own_checks.sh
# runs every own sign-off check through make, each whatever the others gave, and fails on
# a miss that signoff/pending does not list under the check's own key
set -uo pipefail
cd "$(dirname "$0")/.."

logs=${OWN_LOGS:-build/own}
pending=signoff/pending
mkdir -p "$logs"
declare -A status figure

run() {
    local target=$1
    local start=$SECONDS
    make --no-print-directory "$target" > "$logs/$target.log" 2>&1
    local result=$?
    echo "own checks: $target exited with $result after $((SECONDS - start)) s, log in $logs/$target.log" >&2
    return $result
}

verdict() {
    [ "$1" -eq 0 ] && [ -n "$2" ] && echo PASS || echo FAIL
}

# scan flush through every chain
run scan-flush
result=$?
log=$logs/scan-flush.log
flushed=$(grep -c '^SCAN PASS chain' "$log")
failed=$(grep -o '^SCAN FAIL chain [0-9]*' "$log" | cut -d' ' -f4 | xargs)
reason=$(grep -m1 '^SCAN FAIL: ' "$log" | cut -d' ' -f3-)
if [ "$flushed" -gt 0 ] || [ -n "$failed" ]; then
    figure[scan_flush]="$flushed of 16 chains flush${failed:+, chains $failed fail}"
else
    figure[scan_flush]=${reason:-no verdict}
fi
status[scan_flush]=$(verdict $result "$([ "$flushed" -eq 16 ] && echo all)")

# four-state reset check on the netlist
run xcheck-netlist
result=$?
log=$logs/xcheck-netlist.log
line=$(grep -m1 '^XCHECK [0-9]* samples' "$log")
reason=$(grep -m1 '^XCHECK FAIL: ' "$log" | cut -d' ' -f3-)
if [ -n "$line" ]; then
    read -r _ samples _ unknown _ <<< "$line"
    figure[xcheck_reset]="$unknown of $samples samples with an unknown control output"
else
    figure[xcheck_reset]=${reason:-no verdict}
fi
status[xcheck_reset]=$(verdict $result "$line")

# utilization and region densities, with the names of any other floorplan item that fails
run floorplan-final
result=$?
log=$logs/floorplan-final.log
start=$(sed -nE 's/^[A-Z]+  utilization at floorplan +([0-9.]+%) .*/\1/p' "$log")
final=$(sed -nE 's/^INFO  utilization of the database +([0-9.]+%),.*/\1/p' "$log")
densest=$(sed -nE 's/^[A-Z]+  density (.*[^ ]) +([0-9.]+)% of .*/\2 \1/p' "$log" | sort -n | tail -1)
misses=$(grep '^FAIL  ' "$log" | cut -c7-40 | sed 's/ *$//' | paste -sd, | sed 's/,/, /g')
if [ -n "$start" ] && [ -n "$final" ] && [ -n "$densest" ]; then
    figure[floorplan_density]="start $start, final $final, densest region ${densest#* } ${densest%% *}% (limit 65%)"
    [ -z "$misses" ] || figure[floorplan_density]+=", fails: $misses"
else
    figure[floorplan_density]=${misses:+fails: $misses}
    figure[floorplan_density]=${figure[floorplan_density]:-no verdict}
fi
status[floorplan_density]=$(verdict $result "$start$final$densest")

# SLVT share
run slvt-share
result=$?
log=$logs/slvt-share.log
line=$(grep -m1 '^SLVT [A-Z]*: [0-9.]*% of cells' "$log")
reason=$(grep -m1 '^SLVT FAIL: ' "$log" | cut -d' ' -f3-)
figure[slvt_share]=${line#*: }
figure[slvt_share]=${figure[slvt_share]:-${reason:-no verdict}}
status[slvt_share]=$(verdict $result "$line")

# idle and half-load power ratios, both from one run of the three bench runs
run power-ratio
log=$logs/power-ratio.log
reason=$(grep -m1 '^POWER FAIL: ' "$log" | cut -d' ' -f3-)
for run in idle half_load; do
    line=$(grep -m1 "^POWER [A-Z]* $run / workload" "$log")
    value=$(sed -nE "s|^POWER [A-Z]+ $run / workload ([0-9.]+%), limit ([0-9]+%)\$|\1 of full load, limit \2|p" <<< "$line")
    figure[${run}_power_ratio]=${value:-${reason:-no verdict}}
    status[${run}_power_ratio]=$([[ -n $value && $line == "POWER PASS "* ]] && echo PASS || echo FAIL)
done

# the project's own rows of the pending list have no colon in their key; the rows of
# revision 1.1 carry OWN_KEY_PREFIX (rev11_), so the two designs keep rows of their own
prefix=${OWN_KEY_PREFIX:-}
declare -A listed
if [ -f "$pending" ]; then
    while read -r key _; do
        [[ -n $key && $key != \#* && $key != *:* ]] && listed[$key]=1
    done < "$pending"
fi

failures=0
stale=""
printf '\n%-24s %-7s %-8s %s\n' "own check" result pending figure
for key in scan_flush xcheck_reset floorplan_density slvt_share idle_power_ratio half_load_power_ratio; do
    result=${status[$key]}
    row=$([ -n "${listed[$prefix$key]:-}" ] && echo listed || echo -)
    if [ "$result" = FAIL ] && [ "$row" = - ]; then
        failures=$((failures + 1))
    fi
    # a row under which nothing fails must go, as with the command's own rows
    if [ "$result" = PASS ] && [ "$row" = listed ]; then
        stale+=" $prefix$key"
        failures=$((failures + 1))
    fi
    printf '%-24s %-7s %-8s %s\n' "$prefix$key" "$result" "$row" "${figure[$key]}"
done
echo
[ -z "$stale" ] || echo "rows of $pending under which nothing fails:$stale"
if [ $failures -eq 0 ]; then
    echo "OWN CHECKS PASS: every miss is listed in $pending"
else
    echo "OWN CHECKS FAIL: $failures of the checks fail without a row in $pending, or pass under one"
fi
[ $failures -eq 0 ]
