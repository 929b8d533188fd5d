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

# FAULTS
# The run gives each fault one core, so every command runs its tools on one thread.
[[fault]]
name = "scan_lockup_removed"
build = "ODB=build/flow/results/ihp-sg13g2/eeu/base/6_final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/scan_no_lockup.tcl"
command = "make scan-shift SCAN_ODB=build/flow/results/ihp-sg13g2/eeu/base/6_final.odb NUM_CORES=1"
says = "SCAN SHIFT FAIL 3 checks"
needs = ["build/flow/results/ihp-sg13g2/eeu/base/6_final.odb"]
release = true

[[fault]]
name = "fourstate_unknown_valid"
patch = "tests/faults/fourstate_unknown_valid.patch"
command = "make fourstate"
says = "FOURSTATE FAIL at 85000 control outputs tready=0 valid=x ack=0"

[[fault]]
name = "clock_delay_cell_leaf"
build = "ODB=build/flow/results/ihp-sg13g2/eeu/base/6_final.odb SPEF=build/flow/results/ihp-sg13g2/eeu/base/6_final.spef openroad -no_init -no_splash -exit -threads 1 tests/faults/clock_delay_leaf.tcl"
command = "make check-clock-tree NUM_CORES=1"
says = "CLOCK TREE FAIL skew"
needs = ["build/flow/results/ihp-sg13g2/eeu/base/6_final.odb", "build/flow/results/ihp-sg13g2/eeu/base/6_final.spef"]

[[fault]]
name = "floorplan_short_die"
build = "ODB=build/flow/results/ihp-sg13g2/eeu/base/3_3_place_gp.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/floorplan_short_die.tcl"
command = "make check-floorplan NUM_CORES=1"
says = "FAIL die aspect"
needs = ["build/flow/results/ihp-sg13g2/eeu/base/3_3_place_gp.odb"]

[[fault]]
name = "spare_far_cell"
build = "ODB=build/flow/results/ihp-sg13g2/eeu/base/6_final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/spare_far_cell.tcl"
command = "make check-spares SPARES_ODB=build/flow/results/ihp-sg13g2/eeu/base/6_final.odb"
says = "um from the nearest spare cluster, over 150 um"
needs = ["build/flow/results/ihp-sg13g2/eeu/base/6_final.odb"]

[[fault]]
name = "topmetal2_shape"
build = "${PYTHON_EXE:-python3} tests/faults/topmetal2_shape.py build/flow/results/ihp-sg13g2/eeu/base/6_final.gds"
command = "make check-topmetal2"
says = "TOPMETAL2 FAIL 134/0: 1 shapes"
needs = ["build/flow/results/ihp-sg13g2/eeu/base/6_final.gds"]

[[fault]]
name = "bench_slow_workload"
build = "cp tests/cases/bench_workload_slow.log tests/cases/bench_workload/run.workload.log"
command = "make bench-figures BENCH_LOGS=tests/cases/bench_workload"
says = "FAIL  tests/cases/bench_workload/run.workload.log: pixels_per_clock 1.5000, below 1.99"
