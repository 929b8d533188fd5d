source $::env(DESIGN_DIR)/lbuf.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set core [$block getCoreArea]
set macros [line_buffer_macros]

# REGIONS
# The logic region lies between the two macro columns. Each channel lies between an R0 macro
# and the MX macro below it.
set west_edge [[[dict get $macros c0] getBBox] xMax]
set east_edge [[[dict get $macros y0] getBBox] xMin]

set channels {}
dict for {side names} $::macro_columns {
  foreach {upper lower} $names {
    set upper_box [[dict get $macros $upper] getBBox]
    set lower_box [[dict get $macros $lower] getBBox]
    lappend channels [list [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
  }
}

# CLUSTER SITES
# Staggered grid over the logic region, centred on it, with as many rows and columns as it takes
# to leave at most 20 um between the outer clusters and the region's edge. Sites beyond the edge
# are pulled onto it.
set pitch [expr {$::env(EEU_SPARE_PITCH) * $dbu}]
set edge_gap [expr {20 * $dbu}]
lassign [list $west_edge [$core yMin] $east_edge [$core yMax]] region_lx region_ly region_ux region_uy
set columns [expr {int(ceil(double($region_ux - $region_lx - 2 * $edge_gap) / $pitch)) + 1}]
set rows [expr {int(ceil(double($region_uy - $region_ly - 2 * $edge_gap) / $pitch)) + 1}]
set first_x [expr {($region_lx + $region_ux - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($region_ly + $region_uy - ($rows - 1) * $pitch) / 2}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
    set x [expr {min(max($first_x + $column * $pitch, $region_lx), $region_ux)}]
    set y [expr {min(max($first_y + $row * $pitch, $region_ly), $region_uy)}]
    lappend sites [list $x $y]
  }
}
set logic_sites [llength $sites]

# A channel is too low for two grid rows, so its clusters stand on its centre line, evenly spaced
# and at most 1.5 pitches apart. Its cells then lie within 0.75 pitch plus half its height.
foreach channel $channels {
  lassign $channel channel_lx channel_ly channel_ux channel_uy
  set count [expr {int(ceil(double($channel_ux - $channel_lx) / (1.5 * $pitch)))}]
  set step [expr {($channel_ux - $channel_lx) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [list [expr {$channel_lx + $step / 2 + $index * $step}] [expr {($channel_ly + $channel_uy) / 2}]]
  }
}

# ROWS
# A cluster takes two adjacent rows, the flop with its reset tie in the lower one and the gates
# with their ties in the upper one.
set lower_masters {sg13g2_sdfrbpq_1 sg13g2_tiehi}
set upper_masters {sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_tielo sg13g2_tielo}
proc row_width {masters} {
  set width 0
  foreach name $masters {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}
set ::cluster_width [expr {max([row_width $lower_masters], [row_width $upper_masters])}]

set ::row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set ::row_height [expr {[lindex $::row_boxes 0 3] - [lindex $::row_boxes 0 1]}]
set ::row_base [tcl::mathfunc::min {*}[lmap box $::row_boxes {lindex $box 1}]]

proc row_at {x_low x_high y} {
  foreach box $::row_boxes {
    lassign $box lx ly ux uy row
    if {$ly == $y && $lx <= $x_low && $ux >= $x_high} {
      return $row
    }
  }
  return ""
}

set ::obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Lower-left corner of the two rows nearest a site that hold the whole cluster clear of
# blockages and fixed cells, searched outwards row by row.
proc cluster_origin {x y} {
  set site_width [[[lindex $::row_boxes 0 4] getSite] getWidth]
  set nearest_row [expr {int(round(double($y - $::row_height - $::row_base) / $::row_height))}]
  for {set offset 0} {$offset < 20} {incr offset} {
    foreach step [list $offset [expr {-$offset}]] {
      set lower_y [expr {$::row_base + ($nearest_row + $step) * $::row_height}]
      foreach box $::row_boxes {
        lassign $box lx ly ux uy row
        if {$ly != $lower_y} {
          continue
        }
        set left [expr {$x - $::cluster_width / 2}]
        set left [expr {min(max($left, $lx), $ux - $::cluster_width)}]
        set left [expr {$lx + ($left - $lx) / $site_width * $site_width}]
        set right [expr {$left + $::cluster_width}]
        if {$left < $lx || [row_at $left $right [expr {$lower_y + $::row_height}]] eq ""} {
          continue
        }
        set clear 1
        foreach obstacle $::obstacles {
          lassign $obstacle ox oy oux ouy
          if {$left < $oux && $right > $ox && $lower_y < $ouy && $lower_y + 2 * $::row_height > $oy} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $left $lower_y]
        }
      }
    }
  }
  error "no room for a spare cluster near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
}

# CLOCKS
# The two clusters nearest the register clock's flops take clk_reg, all others clk_pix.
set pixel_clock [[$block findBTerm clk_pix] getNet]
set register_clock [[$block findBTerm clk_reg] getNet]
set sum_x 0
set sum_y 0
set register_flops 0
foreach iterm [$register_clock getITerms] {
  set box [[$iterm getInst] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr register_flops
}
if {$register_flops == 0} {
  error "clk_reg drives no cell"
}
set register_x [expr {$sum_x / $register_flops}]
set register_y [expr {$sum_y / $register_flops}]

# CLUSTERS
set spare_flops {}
set index 0
foreach site $sites {
  lassign $site x y
  lassign [cluster_origin $x $y] left bottom
  lappend ::obstacles [list $left $bottom [expr {$left + $::cluster_width}] [expr {$bottom + 2 * $::row_height}]]
  set name [format "spare_%03d" $index]
  incr index

  # The flop is left movable, because repair may size it up.
  set cells [dict create]
  set position $left
  foreach master $lower_masters role {flop tie_high} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$role]
    $inst setOrient [[row_at $position $position $bottom] getOrient]
    $inst setLocation $position $bottom
    $inst setPlacementStatus [expr {$role eq "flop" ? "PLACED" : "FIRM"}]
    incr position [[$inst getMaster] getWidth]
    dict set cells $role $inst
  }
  set top [expr {$bottom + $::row_height}]
  set position $left
  foreach master $upper_masters role {mux aoi nand_0 nand_1 nor_0 nor_1 inverter_0 inverter_1 inverter_2 tie_low_0 tie_low_1} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$role]
    $inst setOrient [[row_at $position $position $top] getOrient]
    $inst setLocation $position $top
    $inst setPlacementStatus FIRM
    incr position [[$inst getMaster] getWidth]
    dict set cells $role $inst
  }

  # The ties share the inputs, because the fanout limit is 8.
  set low_0 [odb::dbNet_create $block ${name}_low_0]
  set low_1 [odb::dbNet_create $block ${name}_low_1]
  set high [odb::dbNet_create $block ${name}_high]
  [[dict get $cells tie_low_0] findITerm L_LO] connect $low_0
  [[dict get $cells tie_low_1] findITerm L_LO] connect $low_1
  [[dict get $cells tie_high] findITerm L_HI] connect $high
  foreach {role pin} {nand_0 A nand_0 B nor_0 A nor_0 B aoi A1 aoi A2 aoi B1} {
    [[dict get $cells $role] findITerm $pin] connect $low_0
  }
  foreach {role pin} {mux A0 mux A1 mux S inverter_0 A inverter_1 A flop D nand_1 A nand_1 B} {
    [[dict get $cells $role] findITerm $pin] connect $low_1
  }
  foreach {role pin} {nor_1 A nor_1 B inverter_2 A} {
    [[dict get $cells $role] findITerm $pin] connect $high
  }

  set flop [dict get $cells flop]
  [$flop findITerm RESET_B] connect $high
  set center_x [expr {$left + $::cluster_width / 2}]
  set center_y [expr {$bottom + $::row_height}]
  lappend spare_flops [list $flop [expr {abs($center_x - $register_x) + abs($center_y - $register_y)}]]
  [$flop findITerm Q] connect [odb::dbNet_create $block ${name}_q]

  # Supplies are connected here, because global connection passes over dont_touch cells. The
  # flop stays free of dont_touch, because the tree builder stops on such a sink (ODB-0370).
  dict for {role inst} $cells {
    foreach {pin supply} {VDD VDD VSS VSS} {
      [$inst findITerm $pin] connect [$block findNet $supply]
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
}
set register_clusters 2
set rank 0
foreach entry [lsort -integer -index 1 $spare_flops] {
  [[lindex $entry 0] findITerm CLK] connect [expr {$rank < $register_clusters ? $register_clock : $pixel_clock}]
  incr rank
}

# SPARE SHARE
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "Spare clusters: %d (%d in the logic region, %d in channels, %d on clk_reg)" \
  $index $logic_sites [expr {$index - $logic_sites}] $register_clusters]
puts [format "Spare area: %.0f of %.0f um2 (%.2f%%)" $spare_area $cell_area [expr {100 * $spare_area / $cell_area}]]
