# Constraints shared by the modes of the 125 MHz grade. A mode file sets pix_period and reg_period before it
# sources this file. Every maximum delay, reset bounds included, is the grade's pixel period of 8.0 ns, the
# bound that its limits give for every set_max_delay.
set crossing_bound 8.0

# CLOCKS
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set pix_clock [at_mean_arrival clk_pix]
set reg_clock [at_mean_arrival clk_reg]

# PIXEL INPUT
# The pixel budgets stay in ns at the grade's period: the halftoner's output path and the wire to
# the video interface do not shrink with it.
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$pix_clock -max 3.4 $pixel_inputs
set_input_delay {*}$pix_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pix_clock -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$pix_clock -min 0.0 [get_ports s_axis_tready]

# PIXEL OUTPUT
set video_outputs [get_ports {m_vid_valid m_vid_data[*]}]
set_output_delay {*}$pix_clock -max 4.25 $video_outputs
set_output_delay {*}$pix_clock -min 0.0 $video_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max 9.0 $register_inputs
set_input_delay {*}$reg_clock -min 0.0 $register_inputs
set_output_delay {*}$reg_clock -max 9.0 $register_outputs
set_output_delay {*}$reg_clock -min 0.0 $register_outputs

# TEST
# A mode in which no register captures the scan inputs sets scan_inputs_timed to 0.
set test_budget [expr {0.4 * $pix_period}]
set test_inputs {scan_en test_mode}
if {![info exists scan_inputs_timed] || $scan_inputs_timed} {
  lappend test_inputs {scan_in[*]}
}
set_input_delay {*}$pix_clock -max $test_budget [get_ports $test_inputs]
set_input_delay {*}$pix_clock -min 0.0 [get_ports $test_inputs]
set_output_delay {*}$pix_clock -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$pix_clock -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# Each reset is asserted without a clock and released through its own synchroniser, so the
# port is bounded like a crossing. Removal is left to the synchroniser.
set resets [get_ports {rst_pix_n rst_reg_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
