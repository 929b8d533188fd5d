# Hold and delay cells of the database ODB by the cells that they finally drive. Each hold or delay
# cell (named hold* or delaybuf* by the repair, or a sg13g2_dlygate cell) is followed forward through
# further hold and delay cells to the first other cells' input pins. Its area is shared equally among
# those sinks, and each sink counts under its unit (the first part of its flat name, such as
# u_lbuf_ctrl) and its pin class: an SRAM macro's pin by name without its bit index, a register's D or
# scan pins as "register", anything else as "logic". Two shorter tables follow, by unit family and by
# pin class, and then the total, which must equal the hold and delay class of scripts/cell_classes.tcl.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "HOLD CELLS FAIL no readable database (set ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# As in scripts/cell_classes.tcl: spares and tree cells are not hold cells, whatever their master.
proc is_hold {inst} {
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  if {[regexp {^spare_\d+_} $name] || [regexp {^(clkbuf|clkload|clkinv|clknet)} $leaf] || [regexp {^clkbuf} $name]} {
    return 0
  }
  return [expr {[regexp {^(hold|delaybuf)} $leaf] || [regexp {^sg13g2_dlygate} [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The sinks that a hold cell reaches, as a list of "unit class" pairs.
proc sinks_of {inst depth} {
  if {$depth > 64} {
    error "hold chain longer than 64 cells at [$inst getName]"
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return [list [list unloaded unloaded]]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[is_hold $sink]} {
      lappend found {*}[sinks_of $sink [expr {$depth + 1}]]
      continue
    }
    set name [$sink getName]
    regexp {^([^./]+)} $name -> unit
    set master [$sink getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      regsub {\[\d+\]$} $pin {} pin
      set class "SRAM $pin"
    } elseif {[regexp {^sg13g2_(s?df|s?dl)} [$master getName]]} {
      set class register
    } else {
      set class logic
    }
    lappend found [list $unit $class]
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  if {[llength $found] == 0} {
    return [list [list unloaded unloaded]]
  }
  return $found
}

set areas [dict create]
set counts [dict create]
set total_area 0.0
set total_cells 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  incr total_cells
  # Each cell's own area goes to the sinks at the end of its chain.
  set sinks [sinks_of $inst 0]
  set share [expr {$area / [llength $sinks]}]
  foreach sink $sinks {
    set key [join $sink "  "]
    dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $share : $share}]
    dict incr counts $key
  }
}
puts [format "%-48s %11s %8s" "sink (unit, pin class)" "area um2" "cells"]
set keys [lsort -real -decreasing -stride 2 -index 1 [dict get $areas]]
set listed 0.0
foreach {key area} $keys {
  puts [format "%-48s %11.1f %8d" $key $area [dict get $counts $key]]
  set listed [expr {$listed + $area}]
}
# By unit family: the planes' and channels' copies of a unit together (u_lbuf_y0 to u_lbuf_k3 as
# u_lbuf), every spare flop together, and each SRAM pin over all sixteen macros.
set by_family [dict create]
foreach {key area} $keys {
  regexp {^(\S+)\s+(.*)$} $key -> unit class
  if {[string match {SRAM *} $class]} {
    set family $class
  } else {
    regsub {^spare_\d+_} $unit {spare } unit
    regsub {(_[ycmk])?\d*$} $unit {} unit
    set family "$unit  $class"
  }
  dict set by_family $family [expr {[dict exists $by_family $family] ? [dict get $by_family $family] + $area : $area}]
}
foreach {family area} [lsort -real -decreasing -stride 2 -index 1 $by_family] {
  puts [format "%-48s %11.0f" "family: $family" $area]
}
set by_class [dict create]
foreach {key area} $keys {
  regexp {^\S+\s+(.*)$} $key -> class
  if {[string match {SRAM *} $class]} {
    set class "SRAM pins"
  }
  dict set by_class $class [expr {[dict exists $by_class $class] ? [dict get $by_class $class] + $area : $area}]
}
foreach {class area} [lsort -real -decreasing -stride 2 -index 1 $by_class] {
  puts [format "%-48s %11.0f" "all units: $class" $area]
}
puts [format "%-48s %11.0f %8d" "total (hold and delay cells)" $total_area $total_cells]
if {abs($listed - $total_area) > 1.0} {
  puts "HOLD CELLS FAIL the sinks' shares add up to $listed um2, not $total_area"
  exit 1
}
