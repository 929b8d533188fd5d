#!/bin/bash
# Pixel reset against the clk_reg edge that completes a register access, in Icarus with the kit's cell models.
# The RTL is read by Yosys (read_slang) and written back flat as plain Verilog, so the testbench names
# the flops of the register port by their escaped flat names.
set -euo pipefail
cd "$(dirname "$0")/.."

design="${1:-design.json}"
[ -f "$design" ] || { echo "RESET RACE FAIL missing design file $design"; exit 1; }
name="${design%.json}"
name="${name#build/}"
out="build/reset_race/${name//\//_}"
rm -rf "$out"
mkdir -p "$out"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
bench=tb/eeu_reset_race_tb.sv
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || { echo "RESET RACE FAIL no file list in $design"; exit 1; }
periods=$(python3 -c 'import json, sys; clocks = {c["port"]: c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"]}
print("+period_ns=%s +reg_period_ns=%s" % (clocks["clk_pix"], clocks["clk_reg"]))' "$design") \
    || { echo "RESET RACE FAIL no clk_pix or clk_reg period in $design"; exit 1; }
for file in $files $bench; do
    [ -f "$file" ] || { echo "RESET RACE FAIL missing $file"; exit 1; }
done

yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang $files --top eeu
    hierarchy -top eeu
    proc
    flatten
    opt_clean
    write_verilog -noattr $out/eeu_rtl.v" > /dev/null 2>&1 \
    || { tail -n 20 "$out/yosys.log"; echo "RESET RACE FAIL synthesis to plain Verilog"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s eeu_reset_race_tb \
    "$out/eeu_rtl.v" "$bench" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/iverilog.log" 2>&1 \
    || { cat "$out/iverilog.log"; echo "RESET RACE FAIL compile"; exit 1; }

# A hung simulation is cut after ten minutes.
timeout 600 vvp -n "$out/sim" $periods > "$out/sim.log" 2>&1 || true
grep '^RESET RACE' "$out/sim.log" || true
if [ "$(tail -n 1 "$out/sim.log")" != "RESET RACE PASS" ]; then
    tail -n 1 "$out/sim.log" | grep -q '^RESET RACE FAIL' || echo "RESET RACE FAIL no verdict, see $out/sim.log"
    exit 1
fi
