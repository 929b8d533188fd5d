# Cells and cell area by class in the database ODB. Fill, tap and end cells are left out. Repair
# and tree cells are told apart by the names that the tools and the flow's hooks give them.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "CELL CLASSES FAIL no readable database (set ODB)"
  exit 1
}
set classes {logic flops ties spares {clock tree} {hold and delay} {repair buffers} antenna}

proc class_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  if {[regexp {^spare_\d+_} $name]} {
    return spares
  }
  if {[regexp {^(clkbuf|clkload|clkinv|clknet)} $leaf] || [regexp {^clkbuf} $name]} {
    return {clock tree}
  }
  if {[regexp {^(hold|delaybuf)} $leaf] || [regexp {^sg13g2_dlygate} $cell]} {
    return {hold and delay}
  }
  if {[regexp {^(ANTENNA|.*antenna)} $leaf] || [regexp {antenna} $cell]} {
    return antenna
  }
  if {[regexp {^(rebuffer|split|wire|max_length|max_cap|fanout|load_slew|input|output|place|clone|gate_clone|buffer)\d*} $leaf]} {
    return {repair buffers}
  }
  if {[regexp {^sg13g2_tie} $cell]} {
    return ties
  }
  if {[regexp {^sg13g2_(s?df|s?dl|slgcp|lgcp)} $cell]} {
    return flops
  }
  return logic
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set areas [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_ANTENNACELL} || [regexp {fill|decap|tap|endcap} [$master getName]]} {
    continue
  }
  set class [class_of $inst]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set rows [list [list [file tail $::env(ODB)] $counts $areas]]

puts [format "%-16s %-22s %8s %11s" database class cells "area um2"]
foreach row $rows {
  lassign $row name counts areas
  set total_cells 0
  set total_area 0.0
  foreach class $classes {
    puts [format "%-16s %-22s %8d %11.0f" $name $class [dict get $counts $class] [dict get $areas $class]]
    incr total_cells [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
  }
  puts [format "%-16s %-22s %8d %11.0f" $name total $total_cells $total_area]
}
