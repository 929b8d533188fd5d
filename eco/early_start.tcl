source [file join [file dirname [info script]] open.tcl]

set input_reset [pin_net [find_register "u_input/state\[0\]"] RESET_B]
set register_reset [pin_net [find_register u_regs/line_overrun] RESET_B]

# LINE START AND OPEN LINE
# Revision A's line_start_flag and line_full_flag registers had no loads, so the floorplan step
# removed them. Two spare flops take their place: start holds an accepted beat with TUSER, and
# open holds a line in progress (state STATE_LINE, code 3'b010), the inverse of line_full_flag,
# so that it resets to 0 like every spare flop. The s_axis_tready register drives its full
# fanout, so its inverse from the input logic is taken instead.
set states [lmap bit {0 1 2} {find_register "u_input/state\[$bit\]"}]
lassign [lmap register $states {pin_net $register Q}] state_0 state_1 state_2
set valid [port_net s_axis_tvalid]
set ready_n [inverse [port_net s_axis_tready]]
set user [port_net s_axis_tuser]
set point [midpoint [concat $states [lmap net [list $valid $ready_n $user] {[driver $net] getInst}]]]

set start [spare_register $point clk_pix $input_reset]
set offered_n [gate nand2 $point b2_start_offered_n A $valid B $user]
attach $start D [gate nor2 $point b2_line_start_next A $ready_n B $offered_n]

set open [spare_register $point clk_pix $input_reset]
set outer_states_n [gate nor2 $point b2_outer_states_n A $state_0 B $state_2]
attach $open D [gate mux2 $point b2_line_open_next A1 $outer_states_n S $state_1]

# STATUS ADDRESS
# address == 10'h001, from the held request address
set address_registers [lmap bit {0 1 2 3 4 5 6 7 8 9} {find_register "u_regs/address\[$bit\]"}]
set address [lmap register $address_registers {pin_net $register Q}]
set hold_register [find_register "u_regs/read_data\[1\]"]
set point [midpoint [concat $address_registers [list $hold_register]]]

set zero_12 [gate nor2 $point b2_address_zero_12 A [lindex $address 1] B [lindex $address 2]]
set zero_34 [gate nor2 $point b2_address_zero_34 A [lindex $address 3] B [lindex $address 4]]
set zero_56 [gate nor2 $point b2_address_zero_56 A [lindex $address 5] B [lindex $address 6]]
set zero_78 [gate nor2 $point b2_address_zero_78 A [lindex $address 7] B [lindex $address 8]]
set any_1_4 [gate nand2 $point b2_address_any_1_4 A $zero_12 B $zero_34]
set any_5_8 [gate nand2 $point b2_address_any_5_8 A $zero_56 B $zero_78]
set zero_1_8 [gate nor2 $point b2_address_zero_1_8 A $any_1_4 B $any_5_8]
set low_n [gate nand2 $point b2_address_low_n A $zero_1_8 B [lindex $address 0]]
set status [gate nor2 $point b2_address_status A $low_n B [lindex $address 9]]

# EARLY START FLAG
# next = start & open | early & ~(write_strobe & address == STATUS & wdata[1]), so a new early
# start wins over a clearing write in the same cycle.
set write_request [pin_net [find_register u_regs/write_request] Q]
set pending [pin_net [find_register u_regs/pending] Q]
set wdata_1 [pin_net [find_register "u_regs/wdata\[1\]"] Q]

set early [spare_register $point clk_pix $register_reset]
set early_q [pin_net $early Q]
set strobe_n [gate nand2 $point b2_write_strobe_n A $write_request B $pending]
set clear_bit_n [gate nand2 $point b2_clear_bit_n A $status B $wdata_1]
set clear [gate nor2 $point b2_early_clear A $strobe_n B $clear_bit_n]
set early_n [gate inv $point b2_early_n A $early_q]
set kept [gate nor2 $point b2_early_kept A $early_n B $clear]
set next_n [gate a21oi $point b2_early_next_n A1 [pin_net $start Q] A2 [pin_net $open Q] B1 $kept]
attach $early D [gate inv $point b2_early_next A $next_n]

# STATUS READ DATA
# Bit 1 of the held read data takes early at the STATUS address. No other register is read
# there on bit 1, and the trim tables lie above 0x100.
set read_next [pin_net $hold_register D]
set read_n [gate a21oi $point b2_read_bit_1_n A1 $status A2 $early_q B1 $read_next]
attach $hold_register D [gate inv $point b2_read_bit_1 A $read_n]

# REVISION CODE
# 16'h0001 becomes 16'h0002: the loads of bits 0 and 1 change to the other tie of their bit.
foreach {bit from to} {0 u_high u_low 1 u_low u_high} {
  set old [[output_iterm [find_instance "u_regs/u_revision.g_bit\[$bit\].$from"]] getNet]
  set tie [find_instance "u_regs/u_revision.g_bit\[$bit\].$to"]
  set new [output_net $tie b2_revision_$bit]
  if {![llength [loads $old]]} {
    error "revision bit $bit drives nothing from its $from cell"
  }
  foreach iterm [loads $old] {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $new
  }
}

source [file join [file dirname [info script]] route.tcl]
