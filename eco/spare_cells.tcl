set ::block [ord::get_db_block]
set ::max_fanout 8
set ::used_spares {}
set ::touched_nets {}

# Names keep the backslashes of escaped brackets in the database.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_instance {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[plain_name $inst] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances named $name"
  }
  return [lindex $found 0]
}

# The flop of an RTL register name, whatever suffix synthesis gave it.
proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [plain_name $inst]] == 0 && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[plain_name $inst]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[plain_name $inst] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc midpoint {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# EQUAL NETS
# A signal may reach its loads through a buffer tree that repair built. Every net of that tree
# carries the same value, so a new load goes on the tree net nearest to it that still has room
# under the fanout limit. Port nets are left alone, because each port keeps its own buffer.
proc buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

# A spare mux2 whose select hangs on its tie passes A0 like a buffer (see split_net).
proc buffer_input {inst} {
  set master [[$inst getMaster] getName]
  if {[buffer $inst]} {
    return A
  }
  if {$master eq "sg13g2_mux2_1" && [spare_kind $inst] eq "mux2" && [tie [pin_net $inst S]]} {
    return A0
  }
  return ""
}

proc equal_nets {net} {
  while {[set source [driver $net]] ne "NULL" && [set pin [buffer_input [$source getInst]]] ne ""} {
    set net [pin_net [$source getInst] $pin]
  }
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend found $current
    foreach iterm [loads $current] {
      if {[buffer_input [$iterm getInst]] eq [[$iterm getMTerm] getName]} {
        lappend queue [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  return $found
}

proc tap {net x y} {
  set best "NULL"
  set best_distance 0
  foreach candidate [equal_nets $net] {
    if {[llength [$candidate getBTerms]] || [driver $candidate] eq "NULL"
        || [llength [loads $candidate]] >= $::max_fanout} {
      continue
    }
    lassign [centre [[driver $candidate] getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    return [split_net $net $x $y]
  }
  return $best
}

# Where every copy of a signal is full, one load of the copy nearest the point moves behind a free
# spare mux2 near it. The mux's select and A1 stay on their low tie, so it passes A0, and its output
# takes the moved load and the new ones.
proc split_net {net x y} {
  set best "NULL"
  set best_distance 0
  foreach candidate [equal_nets $net] {
    if {[llength [$candidate getBTerms]] || [driver $candidate] eq "NULL"} {
      continue
    }
    lassign [centre [[driver $candidate] getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no net equal to [plain_name $net] can be split"
  }
  set mux [take_spare mux2 [list $x $y]]
  lassign [centre $mux] mux_x mux_y
  set moved "NULL"
  set moved_distance 0
  foreach iterm [loads $best] {
    lassign [centre [$iterm getInst]] load_x load_y
    set distance [expr {abs($load_x - $mux_x) + abs($load_y - $mux_y)}]
    if {$moved eq "NULL" || $distance < $moved_distance} {
      set moved $iterm
      set moved_distance $distance
    }
  }
  set copy [output_net $mux "[plain_name $mux]_copy"]
  attach [$moved getInst] [[$moved getMTerm] getName] $copy
  attach $mux A0 $best
  puts "split [plain_name $best]: [plain_name [$moved getInst]] moves behind [plain_name $mux]"
  return $copy
}

# An inverted copy of a signal: the output of an inverter on any of its equal nets.
proc inverse {net} {
  foreach candidate [equal_nets $net] {
    foreach iterm [loads $candidate] {
      if {[regexp {^sg13g2_inv_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        return [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  error "no inverter on [plain_name $net]"
}

# The internal net of a port, behind its input buffer or ahead of its output buffer.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [loads $net] {
    if {[buffer [$iterm getInst]]} {
      return [[output_iterm [$iterm getInst]] getNet]
    }
  }
  set source [driver $net]
  if {$source ne "NULL" && [buffer [$source getInst]]} {
    return [pin_net [$source getInst] A]
  }
  error "port $name has no buffer"
}

# FREE SPARES
proc tie {net} {
  set source [driver $net]
  return [expr {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}]
}

proc spare_kind {inst} {
  if {![regexp {^spare_\d+_} [$inst getName]]} {
    return ""
  }
  regexp {^sg13g2_([a-z0-9]+)_\d+$} [[$inst getMaster] getName] -> kind
  return [expr {[info exists kind] && $kind in {nand2 nor2 a21oi mux2 inv sdfrbpq} ? $kind : ""}]
}

set ::spares [lmap inst [$::block getInsts] {expr {[spare_kind $inst] ne "" ? $inst : [continue]}}]

# Spares go by their spare_<n>_ names and their masters. A gate is free while its inputs hang on
# ties and its output drives nothing, and a flop while its data and reset are tied. A flop keeps
# its clock, scan data and scan enable.
proc free {inst} {
  set kind [spare_kind $inst]
  if {$kind eq "" || $inst in $::used_spares} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$kind eq "sdfrbpq" && $name ni {D RESET_B}} {
      continue
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![tie [$iterm getNet]])} {
      return 0
    }
    if {$kind ne "sdfrbpq" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [loads [$iterm getNet]]]} {
      return 0
    }
  }
  return 1
}

# The clock port that reaches a flop through buffers and an even number of inverters, or
# nothing where a clock gate or other logic lies on the way.
proc clock_source {inst} {
  set net [pin_net $inst CLK]
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[[$source getInst] getMaster] getName] -> kind]} {
      return ""
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [pin_net [$source getInst] A]
  }
  return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# Shapes of a net's wire: vias at their origin, segments as rectangles.
proc wire_shapes {net} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list via $via {*}[$shape getViaXY] 0 0]
      } else {
        set box [$shape getBox]
        lappend shapes [list segment [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [concat $shapes [wire_patches [$net getWire]]]
}

# Rectangles that the router adds to a wire (RECT in DEF, mostly minimum-area patches), which
# the path iterator leaves out. The decoder gives each one's point and layer, and the wire's raw
# entries its offsets (opcode 14, then three operands), which the decoder cannot return to Tcl.
# The two counts must agree.
proc wire_patches {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      4 {set point [$decoder getPoint]}
      5 {set point [lrange [$decoder getPoint_ext] 0 1]}
      8 {
        if {[llength $point] != 2 || [llength $patches] >= [llength $offsets]} {
          error "patch of [[$wire getNet] getName] without a point or an offset"
        }
        lassign $point x y
        lassign [lindex $offsets [llength $patches]] x_low y_low x_high y_high
        lappend patches [list segment [$decoder getLayer] [expr {$x + min($x_low, $x_high)}] [expr {$y + min($y_low, $y_high)}] \
          [expr {$x + max($x_low, $x_high)}] [expr {$y + max($y_low, $y_high)}]]
      }
    }
  }
  rename $decoder ""
  if {[llength $patches] != [llength $offsets]} {
    error "[[$wire getNet] getName]: [llength $patches] patches decoded, [llength $offsets] in the wire"
  }
  return $patches
}

# CLOCK CLEARANCE
# The clock trunk stays as it is, and its wide wires keep a wide spacing, so the router cannot
# reach a pin that one of them crowds. A spare whose pins lie within a micron of a wire with a
# non-default rule, other than its own clock, is passed over. Shapes are binned by 10 um.
proc clock_zones {} {
  set bin [expr {10 * [$::block getDbUnitsPerMicron]}]
  set zones [dict create]
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape kind object x_low y_low x_high y_high
      if {$kind eq "via"} {
        set x_high $x_low
        set y_high $y_low
      }
      for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
        for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
          dict lappend zones "$x,$y" [list $x_low $y_low $x_high $y_high $net]
        }
      }
    }
  }
  return [list $bin $zones]
}
set ::clock_zones [clock_zones]

proc clear_of_clocks {inst} {
  lassign $::clock_zones bin zones
  set margin [$::block getDbUnitsPerMicron]
  set own_clock [expr {[$inst findITerm CLK] ne "NULL" ? [[$inst findITerm CLK] getNet] : "NULL"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
      continue
    }
    set box [$iterm getBBox]
    lassign [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] x_low y_low x_high y_high
    for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
      for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
        if {![dict exists $zones "$x,$y"]} {
          continue
        }
        foreach shape [dict get $zones "$x,$y"] {
          lassign $shape shape_x_low shape_y_low shape_x_high shape_y_high shape_net
          if {$shape_net ne $own_clock && $x_low <= $shape_x_high && $x_high >= $shape_x_low && $y_low <= $shape_y_high && $y_high >= $shape_y_low} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Nearest free spare of a kind (nand2, nor2, a21oi, mux2, inv, sdfrbpq) to a point in database
# units. Flops must hang on an ungated leaf of the given clock.
proc take_spare {kind point {clock ""}} {
  lassign $point x y
  set candidates {}
  foreach inst $::spares {
    if {[spare_kind $inst] ne $kind || ![free $inst]} {
      continue
    }
    if {$clock ne "" && [clock_source $inst] ne $clock} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    lappend candidates [list $inst [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
  }
  set best "NULL"
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate inst distance
    if {[clear_of_clocks $inst]} {
      set best $inst
      set best_distance $distance
      break
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind left clear of the clock trunk"
  }
  lappend ::used_spares $best
  puts [format "spare %-22s %-16s %6.1f um from (%.1f, %.1f)" [plain_name $best] [[$best getMaster] getName] \
    [expr {double($best_distance) / [$::block getDbUnitsPerMicron]}] \
    [expr {double($x) / [$::block getDbUnitsPerMicron]}] [expr {double($y) / [$::block getDbUnitsPerMicron]}]]
  return $best
}

# CONNECTIONS
# Spares carry dont_touch, which blocks every change of their pins, so it is lifted for the
# change and set again.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[plain_name $inst] has no pin $pin"
  }
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
  $inst setDoNotTouch $protected
}

# The output net of a spare, made under the given name where the pin hangs free.
proc output_net {inst name} {
  set iterm [output_iterm $inst]
  if {[$iterm getNet] ne "NULL"} {
    return [$iterm getNet]
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  attach $inst [[$iterm getMTerm] getName] $net
  return $net
}

# A spare gate near a point, with its inputs on the given signals as pin and net pairs. Each
# input goes on the copy of its signal nearest the spare. Returns the output net.
proc gate {kind point name args} {
  set inst [take_spare $kind $point]
  lassign [centre $inst] x y
  foreach {pin net} $args {
    attach $inst $pin [tap $net $x $y]
  }
  return [output_net $inst $name]
}

# A free spare flop on an ungated leaf of the clock near a point, reset by the given signal.
# Its scan data and scan enable stay as the chains left them.
proc spare_register {point clock reset} {
  set inst [take_spare sdfrbpq $point $clock]
  lassign [centre $inst] x y
  attach $inst RESET_B [tap $reset $x $y]
  return $inst
}
