#!/bin/bash
# Scan shift simulation of a stitched database (ODB) in Verilator, with cell models that Yosys
# builds from the kit's Liberty. The work folder is WORK.
set -euo pipefail
cd "$(dirname "$0")/.."

odb="${ODB:-}"
work="${WORK:-build/scan_shift}"
jobs="${NUM_CORES:-4}"
liberty="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for file in "$odb" "$liberty" scripts/scan_trace.tcl tb/scan_shift_tb.sv; do
    [ -n "$file" ] && [ -f "$file" ] || { echo "SCAN SHIFT FAIL missing ${file:-ODB}"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# NETLIST AND CHAINS
ODB="$odb" WORK="$work" openroad -no_init -no_splash -exit -threads 1 scripts/scan_trace.tcl \
    > "$work/trace.log" 2>&1 || true
grep "^chain\|SCAN SHIFT FAIL" "$work/trace.log" || true
if grep -q "SCAN SHIFT FAIL" "$work/trace.log" || [ ! -f "$work/chains.svh" ]; then
    tail -5 "$work/trace.log"
    echo "SCAN SHIFT FAIL trace"
    exit 1
fi

# CELL MODELS
# The clock gate has no function in Liberty, so its model is in the testbench.
yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v"

# SIMULATION
# The model runs for seconds, so its C++ is built without optimisation, which takes a third of
# the time.
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --Mdir "$work/obj" -I"$work" \
    "$work/cells.v" "$work/eeu_scan.v" tb/scan_shift_tb.sv > "$work/verilator.log" 2>&1 \
    || { tail -20 "$work/verilator.log"; echo "SCAN SHIFT FAIL compile"; exit 1; }
(cd "$work" && ./obj/Vscan_shift_tb > sim.log 2>&1) || true
cat "$work/sim.log"
if grep -q "SCAN SHIFT FAIL" "$work/sim.log" || ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
    exit 1
fi
