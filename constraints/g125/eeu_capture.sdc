set pix_period 40.0
set reg_period 40.0

# Capture mode of the 125 MHz grade: the functional path into each scan flop.
set_case_analysis 0 [get_ports scan_en]

# The reset ports drive the registers directly under test.
set_case_analysis 1 [get_ports test_mode]

# The tester pulses one clock per capture, so the crossings keep their functional bounds.
set scan_inputs_timed 0
source [file join [file dirname [info script]] eeu_common.sdc]
source [file join [file dirname [info script]] eeu_crossings.sdc]

# SCAN INPUTS
# With scan_en low every register takes its functional input, so the scan inputs reach no
# register that captures. A budget from the pixel clock would cross into a chain that starts in
# the clk_reg domain, so they have none here and are bounded like the resets instead.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
