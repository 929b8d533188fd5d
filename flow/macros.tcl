source $::env(DESIGN_DIR)/lbuf.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::grid [[ord::get_db_tech] getManufacturingGrid]
set dbu $::dbu
set grid $::grid
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

proc to_dbu {microns} {
  return [expr {int(floor($microns * $::dbu / $::grid)) * $::grid}]
}

# PIN EDGE
# R0 faces down and MX faces up only if every signal pin lies on the master's bottom edge.
set master [[ord::get_db] findMaster $::env(SRAM)]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] != 0} {
        error "$::env(SRAM) pin [$mterm getName] is not on the bottom edge"
      }
    }
  }
}

# COLUMNS
# Eight macros stand in each column, flush with the core edges and backs 3 um apart, and the
# height left over is shared equally by the four channels.
set macros [line_buffer_macros]
set gap [to_dbu $::env(EEU_MACRO_GAP)]
set channel [expr {($core_uy - $core_ly - 3 * $gap - 8 * $macro_height) / 4}]
set channel [expr {$channel / $grid * $grid}]
if {$channel <= 0} {
  error "core height [expr {($core_uy - $core_ly) / double($dbu)}] um leaves no channel"
}

dict for {side names} $::macro_columns {
  if {$side eq "west"} {
    set x $core_lx
  } else {
    set x [expr {($core_ux - $macro_width) / $grid * $grid}]
  }
  set top $core_uy
  foreach name $names upper {1 0 1 0 1 0 1 0} {
    set inst [dict get $macros $name]
    set y [expr {$top - $macro_height}]
    $inst setOrient [expr {$upper ? "R0" : "MX"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set top [expr {$upper ? $y - $channel : $y - $gap}]
  }
}

# KEEP-OUTS
# Hard blockages cover each macro and the gaps between macro backs, and keep a strip clear
# along the pins and at the channel mouths for pin access.
set keepout [to_dbu $::env(EEU_CHANNEL_KEEPOUT)]
dict for {side names} $::macro_columns {
  foreach name $names upper {1 0 1 0 1 0 1 0} position {0 1 2 3 4 5 6 7} {
    set box [[dict get $macros $name] getBBox]
    if {$side eq "west"} {
      set x1 $core_lx
      set x2 [expr {[$box xMax] + $keepout}]
    } else {
      set x1 [expr {[$box xMin] - $keepout}]
      set x2 $core_ux
    }
    if {$upper} {
      set y1 [expr {[$box yMin] - $keepout}]
      set y2 [expr {$position == 0 ? $core_uy : [$box yMax] + $gap}]
    } else {
      set y1 [expr {$position == 7 ? $core_ly : [$box yMin] - $gap}]
      set y2 [expr {[$box yMax] + $keepout}]
    }
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  }
}

# MACRO CHECKS
set placed [dict values $macros]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# REPORT
set report [open $::env(REPORTS_DIR)/2_2_macros.rpt w]
puts $report [format "channel_height_um %.3f" [expr {double($channel) / $dbu}]]
dict for {side names} $::macro_columns {
  foreach name $names {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    puts $report [format "%s %s %s %.3f %.3f" $name [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
close $report
puts "Macro channels [expr {double($channel) / $dbu}] um high"
