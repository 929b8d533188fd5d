source $::env(DESIGN_DIR)/stage_report.tcl

# ROUTED PARASITICS
# The kit's rules are nominal only. Sign-off scales every capacitance by 1.12 at the slow corner
# and 0.88 at the fast one, so each corner here reads the same scaled extraction. Nets that
# repair creates have none, and take the placement estimate set up first: without it repair took
# them from wire load models and put buf_1 fanout buffers on long scan-enable nets (r11). The
# port delays refer to the mean clock arrival, so the constraints are read again each time.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/5_2_route_eco_${round}_$corner.spef
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco_${round}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(EEU_SDC_DIR)/eeu_flow.sdc
}

proc tap_sinks {tap} {
  set sinks {}
  set pending [list [[$tap findITerm X] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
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

# CLOCK BALANCE ON THE EXTRACTED TREE
# The tree stage balanced its taps on estimated clock wires. On r10's extraction the far north
# channels arrived about 0.35 ns after the core taps, which set the skew. Each tap whose earliest
# sink leads the latest sink by more than the skew target gets buffers ahead of it, as many as
# fit without its own latest sink passing the overall latest one.
proc balance_taps {} {
  set block [ord::get_db_block]
  set step $::env(EEU_CLOCK_PAD_STEP)
  set target $::env(EEU_ECO_SKEW_TARGET)
  set pad_master [[ord::get_db] findMaster $::env(EEU_CLOCK_BUFFER)]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(channel|core)_[a-z0-9_]+$} [$inst getName]] && ![regexp {repeater} [$inst getName]]} {
      set times [lsort -real [lmap pin [tap_sinks $inst] {get_property $pin arrival_max_rise}]]
      if {[llength $times]} {
        dict set spans [$inst getName] [list $inst [lindex $times 0] [lindex $times end]]
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap {name span} $spans {lindex $span 2}]]
  set padded 0
  dict for {name span} $spans {
    lassign $span tap earliest last
    set needed [expr {int(ceil(($latest - $target - $earliest) / $step))}]
    set room [expr {int(floor(($latest - $last) / $step))}]
    set count [expr {max(0, min($needed, $room))}]
    puts [format "tap %-28s earliest %6.3f latest %6.3f ns, %d pads" $name $earliest $last $count]
    set input [$tap findITerm A]
    lassign [$input getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set net [$input getNet]
      set pad [odb::dbInst_create $block $pad_master clkbuf_eco_pad_$padded]
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $net
      $input disconnect
      set output [odb::dbNet_create $block clknet_eco_pad_$padded]
      $output setSigType CLOCK
      [$pad findITerm X] connect $output
      $input connect $output
      incr padded
    }
  }
  global_connect
  puts "eco: $padded clock pad buffers"
}

# REPAIR AND ROUTING
# Repair keeps margins on top of the scaled extraction. Setup repair removes no buffer, because it
# took the port buffers off five scan inputs on r11. Cells that repair did not touch are locked,
# so that legalisation moves only the others. A detailed route that started from the existing
# wires stopped on steps that the router had written itself at off-grid macro and port pins
# (DRT-1010, r10), so every net is routed again from its global route.
proc repair_and_route {balance} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$balance} {
    balance_taps
  }
  repair_design -cap_margin $::env(EEU_ECO_ELECTRICAL_MARGIN) -slew_margin $::env(EEU_ECO_ELECTRICAL_MARGIN)
  repair_timing -setup -setup_margin $::env(EEU_ECO_SETUP_MARGIN) -max_passes $::env(EEU_ECO_REPAIR_PASSES) \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(EEU_ECO_HOLD_MARGIN) -max_passes $::env(EEU_ECO_REPAIR_PASSES)

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  global_route -end_incremental
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $cleared nets to route again"
  detailed_route {*}$::all_args

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }
}

# Slew and capacitance misses and negative slack on the new routes, which a second round mends
proc misses {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach scene [get_scenes] {
    set corner [sta::find_scene $scene]
    foreach side {max min} {
      if {[sta::time_sta_ui [sta::worst_slack_scene $corner $side]] < 0} {
        incr count
      }
    }
  }
  return $count
}

# ROUNDS
read_routed_parasitics 1
report_stage 5_2_route_before_eco clk_pix
repair_and_route 1
read_routed_parasitics 2
report_stage 5_2_route_after_eco_1 clk_pix
set left [misses]
puts "eco: $left slew, capacitance or slack misses after the first round"
if {$left > 0} {
  repair_and_route 0
  read_routed_parasitics 3
  report_stage 5_2_route_after_eco_2 clk_pix
  puts "eco: [misses] slew, capacitance or slack misses after the second round"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
