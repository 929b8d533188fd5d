source $::env(DESIGN_DIR)/stage_report.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port delays refer to the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(EEU_SDC_DIR)/eeu_flow.sdc
estimate_parasitics -placement
report_stage 4_1_cts_tree clk_pix

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_1_cts clk_pix
