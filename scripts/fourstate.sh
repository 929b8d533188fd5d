#!/bin/bash
# Four-state simulation in Icarus: every output of eeu is known once the resets have acted.
# The RTL is read by Yosys (read_slang) and written back as plain Verilog, because Icarus reads
# only part of SystemVerilog; flops keep their X start values.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
periods=$(python3 -c 'import json; clocks = {c["port"]: c["period_ns"] for c in json.load(open("design.json"))["clocks"]}
print("+period_ns=%s +reg_period_ns=%s" % (clocks["clk_pix"], clocks["clk_reg"]))') \
    || { echo "FOURSTATE FAIL no clk_pix or clk_reg period in design.json"; exit 1; }
for file in $files tb/eeu_fourstate_tb.v; do
    [ -f "$file" ] || { echo "FOURSTATE FAIL missing $file"; exit 1; }
done

yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang $files --top eeu
    hierarchy -top eeu
    proc
    flatten
    opt_clean
    write_verilog -noattr $out/eeu_rtl.v"

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s eeu_fourstate_tb \
    "$out/eeu_rtl.v" tb/eeu_fourstate_tb.v \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/iverilog.log" 2>&1 \
    || { cat "$out/iverilog.log"; echo "FOURSTATE FAIL compile"; exit 1; }

vvp -n "$out/sim" $periods > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"
if grep -q "FOURSTATE FAIL" "$out/sim.log" || ! grep -q "^FOURSTATE PASS" "$out/sim.log"; then
    exit 1
fi
