#!/bin/bash
# usage: release_sha1.sh write LIST RUN [BUILD] | check LIST [BUILD]
# Reads the databases under BUILD (build unless given) and writes the dumps under build/release_sha1/.
set -uo pipefail
cd "$(dirname "$0")/.."

A=build/flow/results/ihp-sg13g2/eeu/base
B=build/revision_b/flow/results/ihp-sg13g2/eeu
databases=(
    $A/1_synth.odb $A/2_1_floorplan.odb $A/2_2_floorplan_macro.odb $A/2_3_floorplan_tapcell.odb
    $A/2_4_floorplan_pdn.odb $A/3_3_place_gp.odb $A/3_4_place_resized.odb $A/3_5_place_dp.odb
    $A/4_1_cts.odb $A/5_1_grt.odb $A/5_2_route.odb $A/5_3_fillcell.odb $A/6_1_fill.odb $A/6_final.odb
    $B/step1/6_final.odb $B/step2/6_final.odb
)
JOBS=${JOBS:-4}

# The layout SHA-1 is that of the DEF as openroad writes it, with the route guides at global route. The
# GDS files are left out, since each holds the date when it was written. The database SHA-1 is not kept
# at global route: the pin access run for the diodes that antenna repair inserts numbers the diode's two
# access patterns in an order that is not fixed, so the same layout can give another database. Detailed
# routing computes its own pin access.
global_route=$A/5_1_grt.odb

mode=${1:-}
list=${2:-}
case "$mode" in
write) run=${3:?run name}; source=${4:-build} ;;
check) source=${3:-build} ;;
*)
    echo "usage: release_sha1.sh write LIST RUN [BUILD] | check LIST [BUILD]" >&2
    exit 2
    ;;
esac
[ -d "$source" ] || { echo "RELEASE SHA-1 FAIL: no build folder $source"; exit 1; }
dumps=build/release_sha1/$(realpath "$source" | tr / _)
rm -rf "$dumps"
mkdir -p "$dumps"

# LAYOUT DUMPS
dump_name() {
    local name=${1#build/}
    echo "$dumps/${name//\//_}"
}

# Each writes "layout-sha1 database-sha1" to its .sha1 file, and nothing when openroad fails.
dump() {
    local database=$1 guides=0
    [ "$database" == "$global_route" ] && guides=1
    local file=$source/${database#build/}
    local out
    out=$(dump_name "$database")
    [ -f "$file" ] || { echo "missing: $file" > "$out.log"; return; }
    if ! DATABASE=$file DUMP=$out.def GUIDES=$guides timeout 900 \
        openroad -no_init -no_splash -exit scripts/layout_dump.tcl > "$out.log" 2>&1; then
        echo "openroad failed on $file, see $out.log" >> "$out.log"
        return
    fi
    grep -q '^END DESIGN' "$out.def" || { echo "no END DESIGN in $out.def" >> "$out.log"; return; }
    if [ "$guides" == 1 ] && ! tail -n 1 "$out.def" | grep -Eq '^END GUIDES [1-9][0-9]*$'; then
        echo "no route guides in $out.def" >> "$out.log"
        return
    fi
    echo "$(sha1sum < "$out.def" | cut -c1-40) $(sha1sum < "$file" | cut -c1-40)" > "$out.sha1"
}

dump_all() {
    for database in "$@"; do
        while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
        dump "$database" &
    done
    wait
}

# Sets layout and raw from a dump, or reason when there is none
result() {
    local out
    out=$(dump_name "$1")
    layout= raw= reason=
    if [ ! -s "$out.sha1" ]; then
        reason=$(tail -n 1 "$out.log" 2>/dev/null || echo "no dump")
        return 1
    fi
    read -r layout raw < "$out.sha1"
}

case "$mode" in
write)
    dump_all "${databases[@]}"
    lines=()
    for database in "${databases[@]}"; do
        result "$database" || { echo "no dump of $database: $reason" >&2; exit 1; }
        [ "$database" == "$global_route" ] && raw=-
        lines+=("$layout $raw $database")
    done
    {
        echo "# Layout SHA-1 and database SHA-1 ('-' where not kept) of each released database, written by"
        echo "# scripts/release_sha1.sh from the build of ${run}"
        printf '%s\n' "${lines[@]}"
    } > "$list"
    echo "wrote $list: ${#databases[@]} databases, dumps in $dumps"
    ;;
check)
    [ -f "$list" ] || { echo "RELEASE SHA-1 FAIL: no list $list"; exit 1; }
    entries=()
    while read -r released_layout released_raw database extra; do
        [[ -z "$released_layout" || "$released_layout" == \#* ]] && continue
        if [[ ! "$released_layout" =~ ^[0-9a-f]{40}$ || ! "$released_raw" =~ ^([0-9a-f]{40}|-)$ \
              || "$database" != build/* || -n "$extra" ]]; then
            echo "RELEASE SHA-1 FAIL: unparsed line in $list: $released_layout $released_raw $database $extra"
            exit 1
        fi
        entries+=("$database")
    done < "$list"
    if [ "${#entries[@]}" -eq 0 ]; then
        echo "RELEASE SHA-1 FAIL: $list has no entry"
        exit 1
    fi
    dump_all "${entries[@]}"

    differ=0
    while read -r released_layout released_raw database extra; do
        [[ -z "$released_layout" || "$released_layout" == \#* ]] && continue
        if ! result "$database"; then
            echo "NO DUMP  $database: $reason"
            differ=$((differ + 1))
        elif [ "$layout" != "$released_layout" ]; then
            echo "DIFFERS  $database: layout $layout, released $released_layout"
            differ=$((differ + 1))
        elif [[ "$released_raw" != - && "$raw" != "$released_raw" ]]; then
            echo "DIFFERS  $database: same layout, database $raw, released $released_raw"
            differ=$((differ + 1))
        elif [ "$released_raw" == - ]; then
            echo "same     $database (layout only)"
        else
            echo "same     $database"
        fi
    done < "$list"
    if [ "$differ" -ne 0 ]; then
        echo "RELEASE SHA-1 FAIL: $differ of ${#entries[@]} databases differ or have no dump (dumps in $dumps)"
        exit 1
    fi
    echo "RELEASE SHA-1 PASS: ${#entries[@]} of ${#entries[@]} databases equal the release's (dumps in $dumps)"
    ;;
esac
