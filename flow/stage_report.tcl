# Writes REPORTS_DIR/NAME.rpt and repeats its summary in the log. With clock set, the clk_pix
# arrival is reported at every sink, flops and SRAM clock pins apart.
proc report_stage {name {clock ""}} {
  set path $::env(REPORTS_DIR)/$name.rpt
  set report [open $path w]
  set lines {}

  # SLACK BY CORNER
  foreach scene [get_scenes] {
    set corner [sta::find_scene $scene]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
      lappend lines [format "%-6s %-6s wns %9.3f ns  tns %10.3f ns" $scene $check $worst $total]
    }
  }

  # SIZE
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set origins [dict create netlist 0 tree 0 hold 0 antenna 0 repair 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    # Repair cells take their module's path, clock tree cells their net's name.
    set name [$inst getName]
    set leaf [lindex [split $name /] end]
    if {[regexp {^(clkbuf|clkload|clkinv|delaybuf)} $name] || [regexp {^(clkbuf|clkload|clkinv|delaybuf)} $leaf]} {
      dict incr origins tree
    } elseif {[regexp {^hold} $leaf]} {
      dict incr origins hold
    } elseif {[regexp {^ANTENNA} $leaf]} {
      dict incr origins antenna
    } elseif {[regexp {^(rebuffer|split|wire|max_length|max_cap|fanout|load_slew|input|output|place|clone|gate_clone)} $leaf]} {
      dict incr origins repair
    } else {
      dict incr origins netlist
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $origins]]
  lappend lines [format "cells %d (netlist %d, clock tree %d, hold %d, antenna %d, other repair %d)" $cells \
    [dict get $origins netlist] [dict get $origins tree] [dict get $origins hold] [dict get $origins antenna] \
    [dict get $origins repair]]
  lappend lines [format "cell area %.0f um2, utilization %.1f%% with macros, %.1f%% of the core outside them" \
    $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]

  # CLOCK ARRIVAL
  # Late arrival at the slow corner and early arrival at the fast corner, from the rising edge at
  # the port, with derates. The spread is taken over flops and macros together.
  if {$clock ne ""} {
    set times [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
      set kind [expr {[$master isBlock] ? "macros" : "flops"}]
      dict lappend times "$kind late" [get_property $pin arrival_max_rise]
      dict lappend times "$kind early" [get_property $pin arrival_min_rise]
      dict lappend times "all late" [get_property $pin arrival_max_rise]
      dict lappend times "all early" [get_property $pin arrival_min_rise]
    }
    foreach key {{flops late} {macros late} {all late} {flops early} {macros early} {all early}} {
      if {![dict exists $times $key]} {
        continue
      }
      set values [lsort -real [dict get $times $key]]
      set low [lindex $values 0]
      set high [lindex $values end]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%s arrival %-13s %5d sinks  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" \
        $clock $key [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }

  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report

  # WORST PATHS
  sta::redirect_file_append_begin $path
  if {$clock ne ""} {
    foreach scene [get_scenes] {
      report_clock_latency -clocks $clock -scenes $scene -digits 3
    }
  }
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 3
  report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
  sta::redirect_file_end
}
