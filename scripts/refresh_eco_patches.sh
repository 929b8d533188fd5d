#!/bin/bash
# Rewrites the patches of eco/ against the present rtl/, model/ and tb/ when edits there have moved their
# context. Each patch is applied in turn to a copy, without fuzz, and written again from that copy. Only line
# numbers and index lines may change: a patch whose added or removed lines would change is left as it was.
set -euo pipefail
cd "$(dirname "$0")/.."

work="${WORK:-build/eco_refresh}"
patches=("$@")
[ ${#patches[@]} -gt 0 ] || patches=(eco/b1_trap_suppress.patch eco/b2_early_start.patch)
rm -rf "$work"
mkdir -p "$work/tree"
cp -r rtl model tb "$work/tree/"
git -C "$work/tree" init -q
git -C "$work/tree" add -A
git -C "$work/tree" -c user.name=eco -c user.email=eco@localhost commit -qm base

changes() {
    grep '^[-+]' "$1" | grep -v '^+++ \|^--- '
}

status=0
for patch in "${patches[@]}"; do
    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$work/tree" -i "$(realpath "$patch")" > "$work/patch.log" \
        || { cat "$work/patch.log"; echo "$patch does not apply without fuzz"; exit 1; }
    git -C "$work/tree" add -A
    git -C "$work/tree" diff --cached > "$work/$(basename "$patch")"
    git -C "$work/tree" -c user.name=eco -c user.email=eco@localhost commit -qm "$patch"
    if ! cmp -s <(changes "$patch") <(changes "$work/$(basename "$patch")"); then
        echo "$patch: added or removed lines differ when written again, left as it was"
        status=1
    elif cmp -s "$patch" "$work/$(basename "$patch")"; then
        echo "$patch: unchanged"
    else
        cp "$work/$(basename "$patch")" "$patch"
        echo "$patch: written again"
        grep '^@@' "$patch" | sed 's/^/  /'
    fi
done
exit $status
