include = "signoff/eeu.limits.toml"
name = "eeu_b-step$step"
design = "$designs/step$step/design.json"

# The B stepping is built in two steps, each a metal-only change on the one before: step 1 holds
# the trap suppression, step 2 adds the early line-start flag. Both are held to revision A's
# final database.
[vars]
step = "2"
designs = "build/revision_b"
revision_a = "build/flow/results/ihp-sg13g2/eeu/base"
revision_b = "build/revision_b/flow/results/ihp-sg13g2/eeu"

[files]
synth = "$revision_b/step$step/1_2_yosys.v"
odb = "$revision_b/step$step/6_final.odb"
gds = "$revision_b/step$step/6_final.gds"

[frozen]
start = "$revision_a/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only respin on the spare cells that revision A placed: signal routing on Metal1 to Metal5 changes, the cells, the clock tree and the grid above Metal5 do not"

# The design file gives the third random seed's place to the B stepping's own test, so that seed
# runs here.
[[extra_bench]]
top = "eeu_tb"
files = ["$designs/step$step/model/eeu_model_pkg.sv", "$designs/step$step/tb/eeu_image_pkg.sv",
  "$designs/step$step/tb/eeu_tb.sv"]
plusargs = ["+test=random +seed=3"]
timescale = "1ns/1ps"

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
# budgets are kept, at the 40 ns scan period. The scan ports have 40% of the period, except scan_in in
# capture, which no register captures there.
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

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.404]
output_ns = [0.0, 3.404]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 16.0]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the four-phase register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_wdata", "u_reg_port.request_address"]
to = ["u_regs.write_request", "u_regs.wdata", "u_regs.address"]
reason = "request word held from the start of a request until its acknowledge, sampled behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held on the pixel side, sampled behind the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage_first", "u_reg_reset.stage_second"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released by its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_pix_reset.stage_first", "u_pix_reset.stage_second"]
modes = ["func"]
reason = "pixel reset, asserted asynchronously and released by its synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_pix_reset.stage_second"]
to = ["u_pixel_ready.stage_first"]
reason = "the pixel domain's reset as the register clock side sees it, a level synchronised to clk_reg on assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test_mode takes the reset ports past their synchronisers; the tester holds them steady while it shifts and captures"
