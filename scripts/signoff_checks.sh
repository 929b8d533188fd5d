#!/bin/bash
# Runs each make target given, whatever the others give, and fails at the end if any failed.
# Targets joined by '+' run side by side, each with SIDE_JOBS threads for its sign-off run and its
# output in build/signoff/<target>.out, shown once all of them have ended. They start SIDE_STAGGER
# seconds apart.
set -uo pipefail
cd "$(dirname "$0")/.."

results=()
failures=0
count=0
record() {
    count=$((count + 1))
    if [ "$1" -eq 0 ]; then
        results+=("pass  $2")
    else
        results+=("FAIL  $2")
        failures=$((failures + 1))
    fi
}

for item in "$@"; do
    if [[ "$item" == *+* ]]; then
        IFS=+ read -r -a group <<< "$item"
        mkdir -p build/signoff
        pids=()
        for target in "${group[@]}"; do
            echo "=== $target (side by side with the rest of $item)"
            make --no-print-directory SIGNOFF_JOBS="${SIDE_JOBS:-4}" "$target" > "build/signoff/$target.out" 2>&1 &
            pids+=($!)
            # Runs that record write runs/signoff.csv as they end: starts apart keep the ends apart.
            sleep "${SIDE_STAGGER:-180}"
        done
        for index in "${!group[@]}"; do
            wait "${pids[$index]}"
            status=$?
            echo "=== ${group[$index]}: output"
            tail -n 40 "build/signoff/${group[$index]}.out"
            record "$status" "${group[$index]}"
        done
    else
        echo "=== $item"
        make --no-print-directory "$item"
        record $? "$item"
    fi
done

echo
echo "=== sign-off steps"
printf '%s\n' "${results[@]}"
echo "sign-off steps: $((count - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
