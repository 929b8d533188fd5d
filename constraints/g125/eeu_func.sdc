set pix_period 8.0
set reg_period 20.0

# Functional mode of the 125 MHz grade. Scan shift is off in normal operation.
set_case_analysis 0 [get_ports scan_en]

# The resets pass through their synchronisers in normal operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] eeu_common.sdc]
source [file join [file dirname [info script]] eeu_crossings.sdc]
