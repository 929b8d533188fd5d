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
