source $::env(DESIGN_DIR)/stage_report.tcl

# SLACK AFTER LEGALIZATION
report_stage 3_5_place_dp
