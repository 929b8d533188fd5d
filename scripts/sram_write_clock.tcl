# Clock arrivals at the SRAMs against the registers that launch their write data, at the fast corner,
# where hold binds. For every A_DIN pin of every macro, the worst hold path to it names its launching
# register; the script reports, for each macro, its A_CLK arrival (late, as hold captures it), the mean
# early arrival of those registers' clock pins, the mean difference, and the mean hold slack and
# data path delay (from the launching clock pin). A pin without a hold path from one register clock pin
# is counted as skipped. Parasitics are the flow's extraction with the capacitance scaled by 0.88, as
# sign-off scales the fast corner (scripts/check_clock_tree.tcl). SDC gives the functional constraints.
foreach name {ODB SPEF SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "SRAM WRITE CLOCK FAIL $name is not set or not readable"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set source [open $::env(SPEF)]
set target [file tempfile scaled_spef sram_write_clock.spef]
fconfigure $source -translation binary
fconfigure $target -translation binary
set unit ""
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
    puts $target [format "*C_UNIT %.6g %s" [expr {$value * 0.88}] $unit]
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
if {$unit eq "" || [catch {read_spef $scaled_spef} message]} {
  file delete $scaled_spef
  puts "SRAM WRITE CLOCK FAIL $::env(SPEF) has no *C_UNIT line or could not be read"
  exit 1
}
file delete $scaled_spef

puts [format "%-34s %8s %8s %8s %8s %8s %5s %7s" macro "A_CLK" launch "clk diff" "hold" "data" pins skipped]
set macros 0
set sums {0.0 0.0 0.0 0.0 0.0}
set all_pins 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set capture [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set count 0
  set launch_sum 0.0
  set slack_sum 0.0
  set data_sum 0.0
  set skipped 0
  foreach pin [get_pins $name/A_DIN*] {
    set path [find_timing_paths -to $pin -path_delay min]
    if {[llength $path] != 1} {
      incr skipped
      continue
    }
    # The startpoint is the launching register's output; its clock pin is the one that is a register clock.
    # Every property of the path is read before other queries, which may free it.
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set clock_pins {}
    foreach candidate [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $candidate is_register_clock]} {
        lappend clock_pins $candidate
      }
    }
    if {[llength $clock_pins] != 1} {
      incr skipped
      continue
    }
    set launch [get_property [lindex $clock_pins 0] arrival_min_rise]
    set launch_sum [expr {$launch_sum + $launch}]
    set slack_sum [expr {$slack_sum + $slack}]
    set data_sum [expr {$data_sum + $arrival - $launch}]
    incr count
  }
  if {$count == 0} {
    puts "SRAM WRITE CLOCK FAIL no register-launched hold path into $name/A_DIN"
    exit 1
  }
  set launch [expr {$launch_sum / $count}]
  set row [list $capture $launch [expr {$capture - $launch}] [expr {$slack_sum / $count}] [expr {$data_sum / $count}]]
  puts [format "%-34s %8.3f %8.3f %8.3f %8.3f %8.3f %5d %7d" $name {*}$row $count $skipped]
  set sums [lmap sum $sums value $row {expr {$sum + $value}}]
  incr macros
  incr all_pins $count
}
if {$macros != 16} {
  puts "SRAM WRITE CLOCK FAIL $macros macros found, 16 expected"
  exit 1
}
puts [format "%-34s %8.3f %8.3f %8.3f %8.3f %8.3f %5d" "mean of the macros" {*}[lmap sum $sums {expr {$sum / $macros}}] $all_pins]
