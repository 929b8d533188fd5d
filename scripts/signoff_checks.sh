#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=()
failures=0
for target in "$@"; do
    echo "=== $target"
    if make --no-print-directory "$target"; then
        results+=("pass  $target")
    else
        results+=("FAIL  $target")
        failures=$((failures + 1))
    fi
done

echo
echo "=== sign-off steps"
printf '%s\n' "${results[@]}"
echo "sign-off steps: $(($# - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
