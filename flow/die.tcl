# CELL AREA
# Cells are counted as placement will start: scan flops in, synthesis buffers out, ties repaired.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match sg13g2_sdf* [$master getName]]} {
    set scan_area [expr {$scan_area + $area}]
  }
}

# OUTLINE
# Core area is the cells and macros at the starting utilization. The die keeps the aspect ratio,
# with core margins of whole sites and rows, and the core is rounded to whole rows and sites.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($::env(EEU_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(EEU_CORE_MARGIN) / $row_height) * $row_height}]
set utilization $::env(EEU_UTILIZATION)
set aspect $::env(EEU_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set b [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# A layout that must drop into a given outline names it in EEU_DIE_SIZE (width and height in um), which
# then replaces the derived one. The margins stay, and the core must come out in whole rows and sites.
if {[info exists ::env(EEU_DIE_SIZE)] && $::env(EEU_DIE_SIZE) ne ""} {
  lassign $::env(EEU_DIE_SIZE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  set sites [expr {$core_width / $site_width}]
  set rows [expr {$core_height / $row_height}]
  if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "outline $die_width x $die_height um leaves a core of $sites sites by $rows rows"
  }
  set core_width [expr {round($sites) * $site_width}]
  set core_height [expr {round($rows) * $row_height}]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

# REPORT
set report [open $::env(REPORTS_DIR)/2_1_die.rpt w]
foreach {name value} [list \
    cells $cells \
    cell_area_um2 $cell_area \
    scan_flop_area_um2 $scan_area \
    macro_area_um2 $macro_area \
    utilization $utilization \
    core_area_um2 [expr {$core_width * $core_height}] \
    core_width_um $core_width \
    core_height_um $core_height \
    die_width_um $die_width \
    die_height_um $die_height \
    die_aspect [expr {$die_width / $die_height}]] {
  puts $report [format "%-20s %.4f" $name $value]
  puts [format "%-20s %.4f" $name $value]
}
close $report
