set pix_period 40.0
set reg_period 40.0

# Scan shift mode, with every clock gate held open.
set_case_analysis 1 [get_ports scan_en]

# The reset ports drive the registers directly under test.
set_case_analysis 1 [get_ports test_mode]

# Both clocks come from the tester edge during shift, so paths between them, lockup latches
# included, are timed as synchronous and the crossing bounds are left out.
source [file join [file dirname [info script]] eeu_common.sdc]
