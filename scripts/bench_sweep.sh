#!/bin/bash
# Every run of a design file's bench at each pixel period of PERIODS, in Verilator with the options of
# the sign-off bench check. Runs given after the design file are added to its own. The work folder is WORK.
set -euo pipefail
cd "$(dirname "$0")/.."

design="${1:-}"
shift || true
work="${WORK:-build/bench_sweep}"
jobs="${NUM_CORES:-4}"
periods="${PERIODS:-8.51 8.25 8.0 7.75 7.5}"
run_limit="${RUN_SECONDS:-120}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram="$kit/sg13g2_sram/verilog"
[ -n "$design" ] && [ -f "$design" ] || { echo "BENCH SWEEP FAIL missing design file ${design:-DESIGN}"; exit 1; }
for file in "$liberty" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || { echo "BENCH SWEEP FAIL missing $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/runs"

# DESIGN FILE
python3 - "$design" "$work" "$@" <<'EOF'
import json, sys
design, work, extra = sys.argv[1], sys.argv[2], sys.argv[3:]
data = json.load(open(design))
bench = data["bench"]
with open(f"{work}/sources.txt", "w") as out:
    out.write("\n".join(data["files"] + bench["files"]) + "\n")
with open(f"{work}/top.txt", "w") as out:
    out.write(bench["top"] + "\n")
with open(f"{work}/runs.txt", "w") as out:
    out.write("\n".join(bench["plusargs"] + extra) + "\n")
EOF
mapfile -t sources < "$work/sources.txt"
mapfile -t runs < "$work/runs.txt"
top=$(cat "$work/top.txt")
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "BENCH SWEEP FAIL missing $file"; exit 1; }
done

# CELL MODELS
# The clock gate has no function in Liberty that Yosys can read, so its model is written here.
yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v"
cat > "$work/clock_gate.sv" <<'EOF'
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
EOF

# BUILD
includes=$(printf -- '-I%s\n' $(dirname "${sources[@]}") | sort -u)
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module "$top" --Mdir "$work/obj" -o bench $includes \
    "$work/cells.v" "$work/clock_gate.sv" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sources[@]}" > "$work/verilator.log" 2>&1 \
    || { tail -20 "$work/verilator.log"; echo "BENCH SWEEP FAIL compile $design"; exit 1; }

# RUNS
# A run passes when it exits cleanly within RUN_SECONDS and the bench's last line is BENCH PASS.
run_one() {
    local period="$1" plusargs="$2"
    local name
    name=$(sed -e 's/^+//' -e 's/ +/,/g' <<< "$plusargs")
    local log="$work/runs/$period/$name.log"
    local status=0
    mkdir -p "$work/runs/$period"
    # shellcheck disable=SC2086
    timeout "$run_limit" "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 || status=$?
    local seconds
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
    local verdict=PASS
    if [ "$status" -eq 124 ]; then
        verdict="FAIL time-out after $run_limit s"
    elif [ "$status" -ne 0 ]; then
        verdict="FAIL exit status $status"
    elif grep -q 'BENCH FAIL\|^%Error\|^%Fatal\|Assertion failed' "$log"; then
        verdict="FAIL $(grep -m 1 '^ERROR\|^%Error\|^%Fatal\|Assertion failed\|BENCH FAIL' "$log")"
    elif [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
        verdict="FAIL no BENCH PASS"
    fi
    printf '%s\t%s\t%s\t%s\n' "$period" "$name" "${seconds:--}" "$verdict" > "$log.result"
}
export -f run_one
export work run_limit

for period in $periods; do
    for plusargs in "${runs[@]}"; do
        printf '%s\0%s\0' "$period" "$plusargs"
    done
done | xargs -0 -n 2 -P "$jobs" bash -c 'run_one "$0" "$1"' || true

# SUMMARY
expected=$(( $(wc -w <<< "$periods") * ${#runs[@]} ))
summary="$work/summary.txt"
{
    printf 'period\trun\tcpu_s\tresult\n'
    for period in $periods; do
        for plusargs in "${runs[@]}"; do
            name=$(sed -e 's/^+//' -e 's/ +/,/g' <<< "$plusargs")
            result="$work/runs/$period/$name.log.result"
            if [ -f "$result" ]; then cat "$result"; else printf '%s\t%s\t-\tFAIL not run\n' "$period" "$name"; fi
        done
    done
} > "$summary"
column -t -s $'\t' "$summary"
for period in $periods; do
    awk -F '\t' -v period="$period" '$1 == period && $3 != "-" {total += $3} END {printf "period %s: runs took %.1f s of CPU\n", period, total}' "$summary"
done
passed=$(awk -F '\t' 'NR > 1 && $4 == "PASS"' "$summary" | wc -l)
if [ "$passed" -ne "$expected" ]; then
    echo "BENCH SWEEP FAIL $design: $((expected - passed)) of $expected runs failed"
    exit 1
fi
echo "BENCH SWEEP PASS $design: $expected runs at $(wc -w <<< "$periods") periods"
