set pix_period 40.0
set reg_period 40.0

# Capture takes the functional path into each scan flop.
set_case_analysis 0 [get_ports scan_en]

# The reset ports drive the registers directly under test.
set_case_analysis 1 [get_ports test_mode]

# The tester pulses one clock per capture, so the crossings keep their functional bounds.
source [file join [file dirname [info script]] eeu_common.sdc]
source [file join [file dirname [info script]] eeu_crossings.sdc]
