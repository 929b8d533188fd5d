source $::env(DESIGN_DIR)/stage_report.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port delays refer to the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(EEU_SDC_DIR)/eeu_flow.sdc
estimate_parasitics -placement
report_stage 4_1_cts_tree clk_pix

# CLOCK WIRES
# The estimate's clock wire (2.5 ohm/um) made the long trunk and branch nets twice as slow as the
# extracted layout of r08, where they run on Metal4 and Metal5. Taps balanced on it arrived 0.58 ns
# apart once extracted. With Metal5's resistance and capacitance the taps' mean arrivals follow
# the extracted ones (correlation 0.98), so the balance and the repair below use them. Metal5
# takes the capacitance of r10's extraction (0.16 fF/um, the platform gives 0.086), because on
# r11 the taps of the far north channels, which have the longest branches, still arrived about
# 0.3 ns after the core taps once extracted.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.6E-04
set_wire_rc -clock -layer $::env(EEU_CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# CLOCK FANOUT
# The tree builder drives up to 32 leaf buffers from one root on the compact window clocks,
# against the fanout limit of 8. Such loads are split, in order of x, among new buffers.
set block [ord::get_db_block]
set split_count 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set name clkbuf_fanout_$split_count
    set split [odb::dbInst_create $block [$inst getMaster] $name]
    $split setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $split setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_fanout_$split_count]
    $branch setSigType CLOCK
    [$split findITerm X] connect $branch
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$split findITerm A] connect $net
    incr split_count
  }
}
puts "clock fanout buffers: $split_count"

# TAP BALANCE
# The gated branches run through a clock gate and a tree of their own, so their taps arrive
# later than the plain ones. Every tap whose sinks arrive earlier on average than the latest
# tap's gets buffers ahead of it, one for each padding step that the gap holds.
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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set pad_master [[ord::get_db] findMaster $::env(EEU_CLOCK_BUFFER)]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(channel|core)_[a-z0-9_]+$} [$inst getName]] && ![regexp {repeater} [$inst getName]]} {
    lappend taps $inst
  }
}
set tap_pins [dict create]
foreach tap $taps {
  dict set tap_pins [$tap getName] [tap_sinks $tap]
}
# A layout may give in EEU_CLOCK_TAP_OFFSETS a table of each tap's offset in ns, the extracted mean
# arrival of its sinks less the estimated one on an earlier layout of the same floorplan and trunk
# (scripts/clock_tap_offsets.sh writes it). The taps are then balanced on the estimate plus that
# offset, so on the arrival expected once extracted, and EEU_CLOCK_TAP_TARGET (ns) may lower the
# target below the latest tap's mean.
set tap_offsets {}
set tap_target 0.0
if {[info exists ::env(EEU_CLOCK_TAP_OFFSETS)] && $::env(EEU_CLOCK_TAP_OFFSETS) ne ""} {
  set file [open $::env(EEU_CLOCK_TAP_OFFSETS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-+]?[0-9]*\.?[0-9]+)\s*$} $line -> name offset]} {
      error "unread line in $::env(EEU_CLOCK_TAP_OFFSETS): $line"
    }
    dict set tap_offsets $name $offset
  }
  close $file
  foreach tap $taps {
    if {![dict exists $tap_offsets [$tap getName]]} {
      error "tap [$tap getName] has no offset in $::env(EEU_CLOCK_TAP_OFFSETS)"
    }
  }
  if {[info exists ::env(EEU_CLOCK_TAP_TARGET)] && $::env(EEU_CLOCK_TAP_TARGET) ne ""} {
    set tap_target $::env(EEU_CLOCK_TAP_TARGET)
  }
  puts "tap balance on the estimate plus the offsets of $::env(EEU_CLOCK_TAP_OFFSETS), target $tap_target ns below the latest"
}
set padded 0
foreach round {1 2 3} {
  set means [dict create]
  foreach tap $taps {
    dict set means [$tap getName] [mean_arrival [dict get $tap_pins [$tap getName]]]
    if {[dict size $tap_offsets]} {
      dict set means [$tap getName] [expr {[dict get $means [$tap getName]] + [dict get $tap_offsets [$tap getName]]}]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {[dict size $tap_offsets]} {
    set latest [expr {$latest - $tap_target}]
  }
  foreach tap $taps {
    set gap [expr {$latest - [dict get $means [$tap getName]]}]
    set count [expr {int(floor($gap / $::env(EEU_CLOCK_PAD_STEP) + 0.25))}]
    puts [format "round %d tap %-28s mean %6.3f ns, %d pads" $round [$tap getName] [dict get $means [$tap getName]] $count]
    set input [$tap findITerm A]
    lassign [$input getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
      set net [$input getNet]
      set name clkbuf_pad_$padded
      set pad [odb::dbInst_create $block $pad_master $name]
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $net
      $input disconnect
      set output [odb::dbNet_create $block clknet_pad_$padded]
      $output setSigType CLOCK
      [$pad findITerm X] connect $output
      $input connect $output
      incr padded
    }
  }
  estimate_parasitics -placement
}
puts "clock pad buffers: $padded"

# MACRO INPUT DELAY
# The macros need their inputs held well past the clock at the slow corner (A_DIN 1.05 ns,
# A_ADDR 0.85 ns, the strobes 0.4 ns) and have setup to spare on them. Placement parasitics
# make the long address nets look slow enough for hold, and global route then found A_ADDR
# 0.62 ns short, so every such net gets delay cells beside its macro ahead of hold repair.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_counts {A_DIN 1 A_ADDR 2 A_WEN 1 A_MEN 1 A_REN 1}
set delayed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] "" pin
    if {$net eq "NULL" || ![dict exists $delay_counts $pin]} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < [dict get $delay_counts $pin]} {incr step} {
      set name hold_macro_$delayed
      set inst [odb::dbInst_create $block $delay_cell $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [$iterm getNet]
      $iterm disconnect
      [$inst findITerm A] connect $net
      set output [odb::dbNet_create $block net_$name]
      [$inst findITerm X] connect $output
      $iterm connect $output
      incr delayed
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "delay cells on macro inputs: $delayed"

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_1_cts clk_pix
