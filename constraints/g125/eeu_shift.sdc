set pix_period 40.0
set reg_period 40.0

# Scan shift mode of the 125 MHz grade, with every clock gate held open.
set_case_analysis 1 [get_ports scan_en]

# The reset ports drive the registers directly under test.
set_case_analysis 1 [get_ports test_mode]

# Both clocks come from the tester edge during shift, so paths between them, lockup latches
# included, are timed as synchronous and the crossing bounds are left out.
source [file join [file dirname [info script]] eeu_common.sdc]

# FUNCTIONAL INPUTS
# Every register takes its scan input while scan_en is high, so a functional input captures
# nothing in shift. Between the two clocks, whose trees differ by about 2 ns, those inputs are
# bounded like crossings and have no hold check. Scan inputs and lockup latches stay timed.
foreach {from to} {clk_reg clk_pix clk_pix clk_reg} {
  set functional_inputs {}
  foreach pin [all_registers -clock $to -data_pins] {
    if {[string match */D [get_full_name $pin]]} {
      lappend functional_inputs $pin
    }
  }
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to $functional_inputs
  set_false_path -hold -from [get_clocks $from] -to $functional_inputs
}
