# Holds the placed database and the flow's settings to the floorplan rules. Inputs come from the
# environment: PLACED (database), CONFIG (flow settings), DIE_REPORT (derived outline), REPORT.
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach name {PLACED CONFIG DIE_REPORT REPORT PENDING ROW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {PLACED CONFIG DIE_REPORT PENDING} {
  if {![file readable $::env($name)]} {
    puts "FAIL $::env($name) is missing"
    exit 1
  }
}

# SETTINGS
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {SRAM EEU_UTILIZATION EEU_MACRO_GAP EEU_CHANNEL_KEEPOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    puts "FAIL $::env(CONFIG) does not set $key"
    exit 1
  }
}
set ::env(SRAM) [dict get $settings SRAM]

set utilization_target [dict get $settings EEU_UTILIZATION]
set utilization_tolerance 0.005
set aspect_min 1.66
set aspect_max 1.673
# The channels take what the core height leaves beside the macros; they must hold the port
# modules and their hold cells, which the plan sizes at 75 um.
set channel_min 75.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow lbuf.tcl]
set report [open $::env(REPORT) w]
proc record {name value} {
  global report
  puts $report [format "%-28s %s" $name $value]
  puts [format "%-28s %s" $name $value]
}

# DERIVED OUTLINE
set derived [open $::env(DIE_REPORT)]
foreach line [split [read $derived] \n] {
  if {[llength $line] == 2} {
    record "derived_[lindex $line 0]" [lindex $line 1]
  }
}
close $derived

# UTILIZATION AND OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]
record die_um [format "%.2f x %.2f" $die_width $die_height]
record die_aspect [format %.4f $aspect]
record core_area_um2 [format %.0f $core_area]
record cell_area_um2 [format %.0f $cell_area]
record macro_area_um2 [format %.0f $macro_area]
record utilization [format %.4f $utilization]
# A layout whose outline is given keeps it when later RTL changes move its cell area. Such a utilization
# stands in PENDING as the row ROW-utilization, whose reason begins with the figure, and passes as open up
# to that figure.
set listed ""
set file [open $::env(PENDING)]
while {[gets $file line] >= 0} {
  if {[lindex [regexp -inline {^\S+} $line] 0] ne "$::env(ROW)-utilization"} {
    continue
  }
  if {$listed ne "" || ![regexp {^\S+\s+(0\.[0-9]+) utilization\M} $line -> listed]} {
    puts "FAIL row $::env(ROW)-utilization of $::env(PENDING) is listed twice or does not begin with its figure"
    exit 1
  }
}
close $file
set open {}
set shown [format %.4f $utilization]
if {abs($utilization - $utilization_target) <= $utilization_tolerance} {
  if {$listed ne ""} {
    fail "utilization $shown is within $utilization_tolerance of $utilization_target, but $::env(ROW)-utilization is still listed"
  }
} elseif {$listed eq "" || $shown > $listed} {
  fail "utilization $shown is not within $utilization_tolerance of $utilization_target[expr {$listed eq "" ? "" : " and is over the $listed listed"}]"
} else {
  set open "utilization $shown is not within $utilization_tolerance of $utilization_target, listed as $::env(ROW)-utilization at $listed"
  puts "FLOORPLAN CHECK OPEN $open"
}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  fail "die aspect [format %.4f $aspect] is outside $aspect_min to $aspect_max"
}

# MACRO ORDER AND ORIENTATION
set macros [line_buffer_macros]
dict for {side names} $::macro_columns {
  set previous ""
  foreach name $names orient {R0 MX R0 MX R0 MX R0 MX} {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is not fixed"
    }
    if {$side eq "west" && [$box xMin] != [$core xMin]} {
      fail "$name is not at the west core edge"
    }
    if {$side eq "east" && [$box xMax] != [$core xMax]} {
      fail "$name is not at the east core edge"
    }
    if {$previous ne "" && [$box yMax] > [[[dict get $macros $previous] getBBox] yMin]} {
      fail "$name is not below $previous"
    }
    set previous $name
  }
}

# CHANNELS
set core_box [$block getCoreArea]
set macro_height [expr {double([[[dict get $macros c0] getMaster] getHeight]) / $dbu}]
set channel_share [expr {(double([$core_box dy]) / $dbu - 8 * $macro_height - 3 * [dict get $settings EEU_MACRO_GAP]) / 4}]
record "channel_share_um" [format %.3f $channel_share]
foreach {upper lower} {c0 c1 c2 c3 m0 m1 m2 m3 y0 y1 y2 y3 k0 k1 k2 k3} {
  set height [expr {double([[[dict get $macros $upper] getBBox] yMin] - [[[dict get $macros $lower] getBBox] yMax]) / $dbu}]
  record "channel_${upper}_${lower}_um" [format %.3f $height]
  if {$height < $channel_min} {
    fail "channel $upper/$lower is [format %.3f $height] um, below $channel_min"
  }
  if {abs($height - $channel_share) > 0.5} {
    fail "channel $upper/$lower is [format %.3f $height] um, not the equal share of [format %.3f $channel_share] um"
  }
}
foreach {upper lower} {c1 c2 c3 m0 m1 m2 y1 y2 y3 k0 k1 k2} {
  set gap [expr {double([[[dict get $macros $upper] getBBox] yMin] - [[[dict get $macros $lower] getBBox] yMax]) / $dbu}]
  if {abs($gap - [dict get $settings EEU_MACRO_GAP]) > 0.01} {
    fail "macros $upper and $lower stand [format %.3f $gap] um apart, not [dict get $settings EEU_MACRO_GAP]"
  }
}

# KEEP-OUTS
# Each macro needs a hard blockage over itself that reaches past its pin edge.
set keepout [expr {round([dict get $settings EEU_CHANNEL_KEEPOUT] * $dbu)}]
dict for {key inst} $macros {
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] \
        && [$area yMin] <= [$box yMin] - ($pins_down ? $keepout : 0) \
        && [$area yMax] >= [$box yMax] + ($pins_down ? 0 : $keepout)} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $key has no keep-out"
  }
}

# PINS
proc channel_of {upper lower} {
  global macros
  return [list [[[dict get $macros $lower] getBBox] yMax] [[[dict get $macros $upper] getBBox] yMin]]
}

# Edge and span that a port belongs to, or nothing.
proc pin_place {name} {
  global macros dbu
  set column_edge [[[dict get $macros m3] getBBox] xMax]
  switch -glob -- $name {
    s_axis_* { return [list left {*}[channel_of m0 m1]] }
    reg_* { return [list left {*}[channel_of m2 m3]] }
    m_vid_valid { return [list right {*}[channel_of k2 k3]] }
    m_vid_data* {
      regexp {\[([0-9]+)\]} $name -> bit
      return [list right {*}[expr {$bit >= 24 ? [channel_of k0 k1] : [channel_of k2 k3]}]]
    }
    clk_* - rst_* - scan_* - test_mode { return [list bottom $column_edge [expr {$column_edge + 200 * $dbu}]] }
  }
  return {}
}

set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name is on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set place [pin_place $name]
  if {$place eq ""} {
    fail "pin $name has no side"
    continue
  }
  lassign $place side low high
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        fail "pin $name is on $layer"
      }
      switch $side {
        left { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
        right { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
        bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}] }
      }
      if {!$on_edge || $along < $low || $along > $high} {
        fail "pin $name is off its place on the $side edge"
      }
    }
  }
  incr pins_checked
}
record pins_checked $pins_checked

# LAYERS
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[dict get $settings $key] ni $signal_layers} {
    fail "$key is [dict get $settings $key]"
  }
}
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set forbidden [$tech findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [list [[$box getBlockVia] getTopLayer] [[$box getBlockVia] getBottomLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {$layer eq $forbidden} {
          fail "net [$net getName] has a shape on TopMetal2"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $forbidden} {
    fail "an obstruction lies on TopMetal2"
  }
}

record failures [llength $failures]
close $report
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}
if {$open ne ""} {
  puts "FLOORPLAN CHECK OPEN"
} else {
  puts "FLOORPLAN CHECK PASSED"
}
