source $::env(DESIGN_DIR)/stage_report.tcl
source $::env(DESIGN_DIR)/lbuf.tcl

# OVERFLOW BY LAYER AND REGION
# Each GCell counts toward the macro columns (channels, and Metal5 over the macros), the 100 um
# strip in front of a column's inner edge (the channel mouths) or the core between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "the database holds no global routing grid"
}
set macros [line_buffer_macros]
set west_edge [[[dict get $macros m3] getBBox] xMax]
set east_edge [[[dict get $macros k3] getBBox] xMin]
set mouth [expr {100 * $dbu}]
set die [$block getDieArea]
set columns_x [concat [$grid getGridX] [list [$die xMax]]]
set rows_y [concat [$grid getGridY] [list [$die yMax]]]

set regions {columns mouths core}
set totals [dict create]
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach region $regions {
    dict set totals $layer_name $region [list 0.0 0.0 0.0 0]
  }
  for {set x 0} {$x < [llength $columns_x] - 1} {incr x} {
    set center_x [expr {([lindex $columns_x $x] + [lindex $columns_x [expr {$x + 1}]]) / 2}]
    if {$center_x < $west_edge || $center_x > $east_edge} {
      set region columns
    } elseif {$center_x < $west_edge + $mouth || $center_x > $east_edge - $mouth} {
      set region mouths
    } else {
      set region core
    }
    for {set y 0} {$y < [llength $rows_y] - 1} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      lassign [dict get $totals $layer_name $region] sum_capacity sum_usage overflow full
      set sum_capacity [expr {$sum_capacity + $capacity}]
      set sum_usage [expr {$sum_usage + $usage}]
      if {$usage > $capacity} {
        set overflow [expr {$overflow + $usage - $capacity}]
        incr full
      }
      dict set totals $layer_name $region [list $sum_capacity $sum_usage $overflow $full]
    }
  }
}

# The usage that global route stores counts the tracks under blockages and the tracks held back
# by the layer adjustment, so a macro reads as fully used and the empty core as about the adjustment.
set lines [list [format "%-7s %-8s %9s %9s %6s %9s %7s" layer region capacity usage use% overflow over]]
set total_overflow 0.0
dict for {layer_name by_region} $totals {
  dict for {region figures} $by_region {
    lassign $figures capacity usage overflow full
    set total_overflow [expr {$total_overflow + $overflow}]
    lappend lines [format "%-7s %-8s %9.0f %9.0f %6.1f %9.0f %7d" $layer_name $region $capacity $usage \
      [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] $overflow $full]
  }
}
lappend lines [format "overflow_total %.0f" $total_overflow]
set report [open $::env(REPORTS_DIR)/5_1_grt_overflow.rpt w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report

# SLACK AFTER GLOBAL ROUTE
report_stage 5_1_grt clk_pix
