# Mean clk_pix arrival at the sinks of each clock tap (the buffers clkbuf_channel_* and clkbuf_core_* that the
# trunk ends in), at the slow corner, as the tree stage's hook estimates it or as extracted.
#   ODB      a database with the clock tree built
#   SDC      functional constraints
#   SPEF     the extraction, scaled to the slow corner as sign-off scales it; without it, the placement
#            estimate that flow/clocked.tcl balances the taps on
#   OUT      the table written: tap name, sinks, mean, earliest and latest arrival in ns
foreach name {ODB SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK TAP MEANS FAIL $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
source $platform/setRC.tcl

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set source [open $::env(SPEF)]
  set target [file tempfile scaled /tmp/clock_tap_means.spef]
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $target [format "*C_UNIT %.6g %s" [expr {$value * 1.12}] $unit]
      set found 1
      break
    }
    puts $target $line
  }
  if {!$found} {
    puts "CLOCK TAP MEANS FAIL no *C_UNIT line in $::env(SPEF)"
    exit 1
  }
  fcopy $source $target
  close $source
  close $target
  read_spef $scaled
  file delete $scaled
  set kind extracted
} else {
  # The wire model of flow/clocked.tcl.
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.6E-04
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  set kind estimated
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The sinks of a tap, through buffers, inverters and clock gates, as flow/clocked.tcl finds them.
proc tap_sinks {tap} {
  set sinks {}
  set pending [list [[$tap findITerm X] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|slgcp|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "# clk_pix mean arrival per tap, slow corner, $kind, of $::env(ODB)"
set taps 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^clkbuf_(channel|core)_[a-z0-9_]+$} [$inst getName]] || [regexp {repeater} [$inst getName]]} {
    continue
  }
  set sinks [tap_sinks $inst]
  if {![llength $sinks]} {
    puts "CLOCK TAP MEANS FAIL tap [$inst getName] has no sinks"
    exit 1
  }
  set sum 0.0
  set values {}
  foreach pin $sinks {
    set value [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $value}]
    lappend values $value
  }
  puts $out [format "%-32s %5d %.4f %.4f %.4f" [$inst getName] [llength $sinks] [expr {$sum / [llength $sinks]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  incr taps
}
close $out
if {$taps < 8} {
  puts "CLOCK TAP MEANS FAIL only $taps taps found"
  exit 1
}
puts "clock tap means: $taps taps, $kind, in $::env(OUT)"
