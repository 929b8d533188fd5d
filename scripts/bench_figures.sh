#!/bin/bash
set -uo pipefail

if [ $# -eq 0 ]; then
    echo "usage: $0 BENCH_LOG_FOLDER | RUN_LOG..." >&2
    exit 2
fi

failures=0
fail() {
    echo "FAIL  $*"
    failures=$((failures + 1))
}

# LIMITS
# The latencies are fixed figures, so an early output fails as well as a late one.
latency_cycles=10
line_end_latency_cycles=12
# LIMITS names the limits file whose throughput goal applies (revision A's unless given).
limits="${LIMITS:-$(dirname "$0")/../signoff/eeu.limits.toml}"
min_rate=$(python3 -c '
import sys, tomllib
goals = tomllib.load(open(sys.argv[1], "rb")).get("goal", [])
print(next(goal["min"] for goal in goals if goal.get("figure") == "bench_pixels_per_clock"))
' "$limits" 2>/dev/null)
if [ -z "$min_rate" ]; then
    echo "BENCH FIGURES FAIL cannot read the bench_pixels_per_clock goal of $limits"
    exit 1
fi

# RUN LOGS
logs=()
for item in "$@"; do
    if [ -d "$item" ]; then
        found=0
        for log in "$item"/run.*.log; do
            [ -f "$log" ] || continue
            logs+=("$log")
            found=1
        done
        [ "$found" = 1 ] || fail "$item: no run logs"
    else
        logs+=("$item")
    fi
done

# FIGURES
workload_runs=0
declare -A checked=([latency_cycles]=0 [line_end_latency_cycles]=0)
for log in "${logs[@]}"; do
    if [ ! -s "$log" ]; then
        fail "$log: missing or empty"
        continue
    fi
    if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
        fail "$log: the run did not pass (no BENCH PASS, or a BENCH FAIL)"
    fi

    declare -A figure=()
    while IFS= read -r line; do
        if [[ $line =~ ^FIGURE\ ([a-z_]+)\ (-?[0-9]+(\.[0-9]+)?)$ ]]; then
            figure[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
        else
            fail "$log: cannot read '$line'"
        fi
    done < <(grep "^FIGURE" "$log")

    for name in latency_cycles line_end_latency_cycles; do
        [ -n "${figure[$name]:-}" ] || continue
        checked[$name]=$((checked[$name] + 1))
        [ "${figure[$name]}" = "${!name}" ] || fail "$log: $name ${figure[$name]}, specified ${!name}"
    done

    # The workload run must print all three figures.
    grep -q "^test workload," "$log" || { unset figure; continue; }
    workload_runs=$((workload_runs + 1))
    for name in pixels_per_clock latency_cycles line_end_latency_cycles; do
        [ -n "${figure[$name]:-}" ] || fail "$log: no $name figure in the workload run"
    done
    rate=${figure[pixels_per_clock]:-}
    if [ -n "$rate" ]; then
        if awk -v rate="$rate" -v min="$min_rate" 'BEGIN { exit !(rate >= min) }'; then
            echo "pass  pixels_per_clock $rate in the workload run, at least $min_rate"
        else
            fail "$log: pixels_per_clock $rate, below $min_rate"
        fi
    fi
    unset figure
done

[ "$workload_runs" -gt 0 ] || fail "no workload run among the logs"
[ "$failures" -eq 0 ] && for name in latency_cycles line_end_latency_cycles; do
    echo "pass  $name ${!name} in ${checked[$name]} runs"
done

if [ "$failures" -gt 0 ]; then
    echo "BENCH FIGURES FAIL ($failures)"
    exit 1
fi
echo "BENCH FIGURES PASS"
