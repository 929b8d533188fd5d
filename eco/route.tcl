# CHANGED NETS
set nets {}
foreach net $::touched_nets {
  if {$net ni $nets} {
    lappend nets $net
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "ECO: %d spare cells, %d nets to route" [llength $::used_spares] [llength $nets]]

# HELD WIRING
# The detailed router rewrites every wire of the block and moves wires beyond the changed nets to
# clear its violations. On revision A it moved the clock trunk that way and left clk_pix open.
# Every other routed net is therefore made special for the route, with a copy of its shapes as
# special wires, which the router takes as fixed. Signal nets that pass within a micron of a pin
# of a changed net stay free, so that the router can clear the pin's access.
#
# The copies are stripes, because the router extends a plain special wire by half its width at
# both ends. The nets' own wires are detached meanwhile, so that the router neither sees nor
# rewrites them, and their route guides are put aside, because the router rejects guides of a
# special net. Pin access keeps the access points of revision A's route (-no_pin_access), since
# the router crashes on writing new ones while nets are held.
proc hold_wiring {changed} {
  set zones [pin_zones $changed]
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $changed} {
      continue
    }
    set shapes [wire_shapes $net]
    if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL" && [near_pins $shapes $zones]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape kind object x_low y_low x_high y_high
      if {$kind eq "via"} {
        odb::dbSBox_create $swire $object $x_low $y_low STRIPE
      } else {
        odb::dbSBox_create $swire $object $x_low $y_low $x_high $y_high STRIPE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    set wire [$net getWire]
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
  }
  return $held
}

# Zones a micron around the pins of the changed nets, binned by 10 um.
proc pin_zones {nets} {
  set margin [expr {[$::block getDbUnitsPerMicron]}]
  set bin [expr {10 * $margin}]
  set zones [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set zone [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      for {set x [expr {[lindex $zone 0] / $bin}]} {$x <= [lindex $zone 2] / $bin} {incr x} {
        for {set y [expr {[lindex $zone 1] / $bin}]} {$y <= [lindex $zone 3] / $bin} {incr y} {
          dict lappend zones "$x,$y" $zone
        }
      }
    }
  }
  return [list $bin $zones]
}

proc near_pins {shapes pin_zones} {
  lassign $pin_zones bin zones
  foreach shape $shapes {
    lassign $shape kind object x_low y_low x_high y_high
    if {$kind eq "via"} {
      set x_high $x_low
      set y_high $y_low
    }
    for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
      for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
        if {![dict exists $zones "$x,$y"]} {
          continue
        }
        foreach zone [dict get $zones "$x,$y"] {
          lassign $zone zone_x_low zone_y_low zone_x_high zone_y_high
          if {$x_low <= $zone_x_high && $x_high >= $zone_x_low && $y_low <= $zone_y_high && $y_high >= $zone_y_low} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc release_wiring {held} {
  foreach entry $held {
    lassign $entry net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x_low y_low x_high y_high congested to_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
    }
  }
}

proc wiring {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set found $net [wire_shapes $net]
    }
  }
  return $found
}

# ROUTE
# The nets whose wires the router moved besides the changed ones are listed with them.
global_route -end_incremental
set before [wiring]
set held [hold_wiring $nets]
puts [format "ECO: %d nets to route, %d held as they are" [llength $nets] [llength $held]]
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1
release_wiring $held
set moved {}
dict for {net shapes} [wiring] {
  if {$net ni $nets && (![dict exists $before $net] || [dict get $before $net] ne $shapes)} {
    lappend moved $net
  }
}
set report [open $::env(REPORTS)/eco_nets.rpt w]
foreach net $nets {
  puts $report "changed [plain_name $net]"
}
foreach net $moved {
  puts $report "moved [plain_name $net]"
}
close $report
puts [format "ECO: %d changed nets routed, %d other nets moved by the router" [llength $nets] [llength $moved]]

# ANTENNAS
# Only the changed and moved nets are judged, because revision A carries a violation of its own
# on a clock leaf. A violation here needs jumpers or a diode. Neither is tried in this session,
# because the router keeps the design it read first and fails on a second run once nets were
# held, and a diode is a new cell.
set violating [lmap net [concat $nets $moved] {expr {[check_antennas -net [$net getName]] ? $net : [continue]}}]
check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt
foreach net $violating {
  puts "ECO: [plain_name $net] breaks the antenna rule"
}

# RESULT
# A database with violations left is kept beside the result for a look, not as the result.
set stream [open $::env(REPORTS)/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts [format "ECO: %d routing violations left, %d nets over the antenna rule, %d s" $violations \
  [llength $violating] [expr {[clock seconds] - $::eco_start}]]
if {$violations || [llength $violating]} {
  write_db [file rootname $::env(RESULT)]_failed.odb
  exit 1
}
write_db $::env(RESULT)
