# Insertion delay and skew of clk_pix at the slow corner over every sink, SRAM clock pins
# included, against the specification's 3.0 ns and 0.6 ns. Reads ODB and, if given, SPEF.
set insertion_limit 3.0
set skew_limit 0.6

foreach name {ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "CLOCK TREE FAIL $name is not set or not readable"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/eeu_func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    puts "CLOCK TREE FAIL $::env(SPEF) is not readable"
    exit 1
  }
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# LATE ARRIVAL AT EVERY SINK
set arrivals {}
set latest ""
foreach pin [all_registers -clock clk_pix -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  lappend arrivals $time
  if {$latest eq "" || $time > [lindex $latest 1]} {
    set latest [list [get_full_name $pin] $time]
  }
}
if {[llength $arrivals] < 1000} {
  puts "CLOCK TREE FAIL only [llength $arrivals] clk_pix sinks found"
  exit 1
}
set sorted [lsort -real $arrivals]
set insertion [lindex $sorted end]
set skew [expr {$insertion - [lindex $sorted 0]}]
puts [format "sinks %d  earliest %.3f ns  latest %.3f ns (%s)  skew %.3f ns" \
  [llength $sorted] [lindex $sorted 0] $insertion [lindex $latest 0] $skew]

set failures 0
if {$insertion > $insertion_limit} {
  puts [format "CLOCK TREE FAIL insertion %.3f ns over %.1f ns" $insertion $insertion_limit]
  incr failures
}
if {$skew > $skew_limit} {
  puts [format "CLOCK TREE FAIL skew %.3f ns over %.1f ns" $skew $skew_limit]
  incr failures
}
if {$failures} {
  exit 1
}
puts "CLOCK TREE PASS"
