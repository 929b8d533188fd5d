#!/bin/bash
# Writes the clock tap offsets that flow/clocked.tcl balances on: for each tap, the mean clk_pix arrival of its
# sinks at the slow corner as extracted (the SPEF scaled as sign-off scales it) less the same mean as the tree
# stage estimates it, both on one final database.
#   clock_tap_offsets.sh ODB SPEF SDC OUT
# LABEL names the database in the header (its path unless given).
set -euo pipefail
cd "$(dirname "$0")/.."
[ $# -eq 4 ] || { echo "usage: $0 ODB SPEF SDC OUT"; exit 2; }
odb=$1 spef=$2 sdc=$3 out=$4
work=$(mktemp -d /tmp/clock_tap_offsets.XXXXXX)
trap 'rm -rf "$work"' EXIT
for file in "$odb" "$spef" "$sdc"; do
  [ -r "$file" ] || { echo "CLOCK TAP OFFSETS FAIL $file is not readable"; exit 1; }
done
ODB=$odb SDC=$sdc OUT=$work/estimated.txt openroad -no_init -no_splash -exit -threads "${NUM_CORES:-4}" \
  scripts/clock_tap_means.tcl > "$work/estimated.log" 2>&1 || { tail -n 20 "$work/estimated.log"; exit 1; }
ODB=$odb SDC=$sdc SPEF=$spef OUT=$work/extracted.txt openroad -no_init -no_splash -exit -threads "${NUM_CORES:-4}" \
  scripts/clock_tap_means.tcl > "$work/extracted.log" 2>&1 || { tail -n 20 "$work/extracted.log"; exit 1; }
{
  echo "# Clock tap offsets in ns (extracted less estimated mean arrival of each tap's sinks, slow corner), written by"
  echo "# scripts/clock_tap_offsets.sh from ${LABEL:-$odb} and its extraction. Generated: do not edit."
  join <(grep -v '^#' "$work/estimated.txt" | sort) <(grep -v '^#' "$work/extracted.txt" | sort) |
    awk '{ if ($2 != $6) { print "sink counts differ for " $1 > "/dev/stderr"; exit 1 }
           printf "%-32s %+.4f\n", $1, $7 - $3 }'
} > "$out.new"
taps=$(grep -vc '^#' "$out.new")
[ "$taps" -ge 8 ] || { echo "CLOCK TAP OFFSETS FAIL only $taps taps in $out.new"; exit 1; }
mv "$out.new" "$out"
echo "clock tap offsets: $taps taps in $out"
