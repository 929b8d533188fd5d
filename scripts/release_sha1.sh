#!/bin/bash
# The SHA-1 of each released database, so that a rebuild can be compared with the release run.
#   release_sha1.sh write LIST RUN   writes LIST from the files of this build (RUN names the run in its header)
#   release_sha1.sh check LIST       compares this build's files with LIST; fails on any difference or
#                                    missing file, and on a LIST with no entry
# Revision A: the database of each flow stage and the final one; revision B: each step's final
# database. The GDS files are left out, since each holds the date when it was written.
set -uo pipefail
cd "$(dirname "$0")/.."

A=build/flow/results/ihp-sg13g2/eeu/base
B=build/revision_b/flow/results/ihp-sg13g2/eeu
files=(
    $A/1_synth.odb $A/2_1_floorplan.odb $A/2_2_floorplan_macro.odb $A/2_3_floorplan_tapcell.odb
    $A/2_4_floorplan_pdn.odb $A/3_3_place_gp.odb $A/3_4_place_resized.odb $A/3_5_place_dp.odb
    $A/4_1_cts.odb $A/5_1_grt.odb $A/5_2_route.odb $A/5_3_fillcell.odb $A/6_1_fill.odb $A/6_final.odb
    $B/step1/6_final.odb $B/step2/6_final.odb
)

case "${1:-}" in
write)
    list=$2
    {
        echo "# SHA-1 of the released databases, written by scripts/release_sha1.sh from the build of ${3:?run name}"
        for file in "${files[@]}"; do
            [ -f "$file" ] || { echo "missing: $file" >&2; exit 1; }
            sha1sum "$file"
        done
    } > "$list.tmp" && mv "$list.tmp" "$list"
    echo "wrote $list: ${#files[@]} files"
    ;;
check)
    list=$2
    [ -f "$list" ] || { echo "RELEASE SHA-1 FAIL: no list $list"; exit 1; }
    entries=0
    differ=0
    while read -r hash file; do
        [[ -z "$hash" || "$hash" == \#* ]] && continue
        entries=$((entries + 1))
        if [ ! -f "$file" ]; then
            echo "missing  $file"
            differ=$((differ + 1))
            continue
        fi
        actual=$(sha1sum "$file" | cut -d' ' -f1)
        if [ "$actual" == "$hash" ]; then
            echo "same     $file"
        else
            echo "DIFFERS  $file: $actual, released $hash"
            differ=$((differ + 1))
        fi
    done < "$list"
    if [ "$entries" -eq 0 ]; then
        echo "RELEASE SHA-1 FAIL: $list has no entry"
        exit 1
    fi
    if [ "$differ" -ne 0 ]; then
        echo "RELEASE SHA-1 FAIL: $differ of $entries files differ or are missing"
        exit 1
    fi
    echo "RELEASE SHA-1 PASS: $entries files equal the release's"
    ;;
*)
    echo "usage: release_sha1.sh write LIST RUN | check LIST" >&2
    exit 2
    ;;
esac
