#!/bin/bash
# Runs each make target given, whatever the others give, and fails at the end if any failed.
# A target written with a trailing '!' is needed by all that follow: if it fails, the rest are not
# run and the summary lists them as 'not run'.
# Targets joined by '+' run side by side, each with SIDE_JOBS threads for its sign-off run and its
# output in build/signoff/<target>.out, shown once all of them have ended. They start SIDE_STAGGER
# seconds apart, and at most SIDE_LIMIT of them run at once (all of them unless given): the next
# one starts when one ends. The summary gives each side-by-side run's verdict line. A group written
# with a trailing '!' is needed by all that follow, like a single target.
# A target that passes while printing a line 'NAME OPEN ...' (a miss listed in signoff/pending as a row of the
# project's own) is counted as open, not as passed.
# With MEMORY_LOG set, the machine's used memory (MB, from free) is written there once a minute,
# with the UTC time, for as long as the targets run.
set -uo pipefail
cd "$(dirname "$0")/.."

results=()
failures=0
skipped=0
opened=0
count=0
record() {
    count=$((count + 1))
    if [ "$1" -eq 0 ] && [ -n "${3:-}" ]; then
        results+=("open     $2: $3")
        opened=$((opened + 1))
    elif [ "$1" -eq 0 ]; then
        results+=("pass     $2")
    else
        results+=("FAIL     $2")
        failures=$((failures + 1))
    fi
}

sampler=""
if [ -n "${MEMORY_LOG:-}" ]; then
    mkdir -p "$(dirname "$MEMORY_LOG")"
    echo "utc,used_mb" > "$MEMORY_LOG"
    ( while true; do
        echo "$(date -u +%Y-%m-%dT%H:%M:%SZ),$(free -m | awk '/^Mem:/ {print $3}')" >> "$MEMORY_LOG"
        sleep 60
      done ) &
    sampler=$!
fi

stopped=""
for item in "$@"; do
    needed=0
    if [[ "$item" == *! ]]; then
        needed=1
        item=${item%!}
    fi
    if [ -n "$stopped" ]; then
        count=$((count + 1))
        skipped=$((skipped + 1))
        results+=("not run  $item (after $stopped failed)")
        continue
    fi
    if [[ "$item" == *+* ]]; then
        IFS=+ read -r -a group <<< "$item"
        limit=${SIDE_LIMIT:-${#group[@]}}
        mkdir -p build/signoff
        declare -A pid_of=() status_of=()
        running=()
        for target in "${group[@]}"; do
            # While the limit is reached, wait for one of the running targets to end.
            while [ "${#running[@]}" -ge "$limit" ]; do
                wait -n -p ended "${running[@]}"
                status_of[$ended]=$?
                running=($(printf '%s\n' "${running[@]}" | grep -vx "$ended"))
            done
            echo "=== $target (side by side with the rest of $item, at most $limit at once) $(date -u +%H:%M:%S)"
            make --no-print-directory SIGNOFF_JOBS="${SIDE_JOBS:-4}" "$target" > "build/signoff/$target.out" 2>&1 &
            pid_of[$target]=$!
            running+=($!)
            # Runs that record write runs/signoff.csv as they end: starts apart keep the ends apart.
            sleep "${SIDE_STAGGER:-180}"
        done
        while [ "${#running[@]}" -gt 0 ]; do
            wait -n -p ended "${running[@]}"
            status_of[$ended]=$?
            running=($(printf '%s\n' "${running[@]}" | grep -vx "$ended"))
        done
        group_failed=0
        for target in "${group[@]}"; do
            status=${status_of[${pid_of[$target]}]:-1}
            echo "=== $target: output"
            tail -n 40 "build/signoff/$target.out"
            verdict=$(grep -E '^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)' "build/signoff/$target.out" | tail -n 1)
            record "$status" "$target: ${verdict:-no verdict line}"
            [ "$status" -eq 0 ] || group_failed=1
        done
        if [ "$group_failed" -ne 0 ] && [ "$needed" -eq 1 ]; then
            stopped=$item
        fi
        unset pid_of status_of
    else
        echo "=== $item"
        mkdir -p build/signoff
        make --no-print-directory "$item" 2>&1 | tee "build/signoff/$item.step.log"
        status=${PIPESTATUS[0]}
        listed=$(grep -E '^[A-Z][A-Z0-9 -]* OPEN .' "build/signoff/$item.step.log" | head -n 3 | paste -sd ';' -)
        record "$status" "$item" "$listed"
        if [ "$status" -ne 0 ] && [ "$needed" -eq 1 ]; then
            stopped=$item
        fi
    fi
done

if [ -n "$sampler" ]; then
    kill "$sampler" 2> /dev/null
    wait "$sampler" 2> /dev/null
    echo "memory: peak $(tail -n +2 "$MEMORY_LOG" | cut -d, -f2 | sort -n | tail -n 1) MB used over" \
      "$(($(wc -l < "$MEMORY_LOG") - 1)) samples, in $MEMORY_LOG"
fi

echo
echo "=== sign-off steps"
printf '%s\n' "${results[@]}"
echo "sign-off steps: $((count - failures - skipped - opened)) passed, $opened open (listed in signoff/pending)," \
  "$failures failed, $skipped not run"
[ "$failures" -eq 0 ] && [ "$skipped" -eq 0 ]
