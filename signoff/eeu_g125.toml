include = "signoff/eeu_g125.limits.toml"
name = "eeu_g125"
design = "build/g125/design.json"

# The 125 MHz grade is a new layout of revision B's function, built from B step 2's sources with clk_pix at
# 8.0 ns (make g125-sources). Its layout, with its own constraints, lands in build/g125/flow.
[files]
synth = "build/g125/flow/results/ihp-sg13g2/eeu/base/1_2_yosys.v"
odb = "build/g125/flow/results/ihp-sg13g2/eeu/base/6_final.odb"
gds = "build/g125/flow/results/ihp-sg13g2/eeu/base/6_final.gds"

# As for revision B, the design file gives the third random seed's place to the B stepping's own test, so that
# seed runs here.
[[extra_bench]]
top = "eeu_tb"
files = ["build/g125/model/eeu_model_pkg.sv", "build/g125/tb/eeu_image_pkg.sv", "build/g125/tb/eeu_tb.sv"]
plusargs = ["+test=random +seed=3"]
timescale = "1ns/1ps"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from clk_reg flops to clk_pix flops"

