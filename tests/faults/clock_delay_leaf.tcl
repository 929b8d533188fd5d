# The leaf buffer ahead of the latest clk_pix sink becomes a delay cell, which pushes the
# insertion delay and skew past their limits. Reads and rewrites ODB, times with SPEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/eeu_func.sdc
read_spef $::env(SPEF)

# LATEST SINK
set latest ""
set latest_time 0.0
foreach pin [all_registers -clock clk_pix -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {$latest eq "" || $time > $latest_time} {
    set latest $pin
    set latest_time $time
  }
}
set sink [sta::sta_to_db_pin $latest]
puts [format "latest sink %s at %.3f ns" [get_full_name $latest] $latest_time]

# DELAY CELL AT THE LEAF
set leaf ""
foreach iterm [[$sink getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  }
}
if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
  puts "no buffer drives [get_full_name $latest]"
  exit 1
}
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "[$leaf getName]: [[$leaf getMaster] getName] becomes sg13g2_dlygate4sd3_1"
if {![$leaf swapMaster $delay_cell]} {
  puts "[$leaf getName] could not take sg13g2_dlygate4sd3_1"
  exit 1
}
write_db $::env(ODB)
