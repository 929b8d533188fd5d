include = "signoff/eeu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/eeu/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/eeu/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/eeu/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/eeu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eeu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eeu_capture.sdc"]

# Port budgets in the scan modes, which the specification leaves to the tester: the functional
# budgets are kept, at the 40 ns scan period.
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_vid_*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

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
