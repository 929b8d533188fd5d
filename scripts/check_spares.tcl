# Spare share of the cell area and the largest distance, in x plus y, from a logic cell to the
# centre of the nearest spare cluster. Inputs come from the environment: ODB and REPORT.
foreach name {ODB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK SPARES FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "CHECK SPARES FAIL $::env(ODB) is missing"
  exit 1
}

# The specification asks for about 3.5% of the cell area, held here to 3.3 to 3.8% of the final
# layout's cells.
set distance_limit 150.0
set share_low 3.3
set share_high 3.8
set cluster_cells {sg13g2_a21oi sg13g2_inv sg13g2_inv sg13g2_inv sg13g2_mux2 sg13g2_nand2 sg13g2_nand2 sg13g2_nor2 sg13g2_nor2 sg13g2_sdfrbpq}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $::env(REPORT) w]
proc record {name value} {
  global report
  puts $report [format "%-22s %s" $name $value]
  puts [format "%-22s %s" $name $value]
}

# CELLS
set cell_area 0.0
set spare_area 0.0
set logic {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {fill|decap|antenna} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend clusters $cluster [list [regsub {_\d+$} [$master getName] {}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend logic [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![dict size $clusters]} {
  puts "CHECK SPARES FAIL no spare cells (spare_<n>_*) in $::env(ODB)"
  exit 1
}

# CLUSTERS
# A cluster counts only if it holds every gate of the set and its flop, whatever their drive.
set centres {}
dict for {cluster cells} $clusters {
  set kinds [lsort [lsearch -all -inline -not -regexp [lmap cell $cells {lindex $cell 0}] {^sg13g2_tie}]]
  if {$kinds ne $cluster_cells} {
    puts "FAIL $cluster holds $kinds"
    incr failures
    continue
  }
  set lx [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
  set ly [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 2}]]
  set ux [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 3}]]
  set uy [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 4}]]
  lappend centres [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

if {![llength $centres]} {
  puts "CHECK SPARES FAIL no complete spare cluster in $::env(ODB)"
  exit 1
}

# DISTANCE
# Clusters are binned by the limit, so a cell within the limit of a cluster finds it in its own
# bin or a neighbouring one. Cells with none there are measured against every cluster.
set bin [expr {int($distance_limit * $dbu)}]
set bins [dict create]
foreach centre $centres {
  dict lappend bins "[expr {[lindex $centre 0] / $bin}],[expr {[lindex $centre 1] / $bin}]" $centre
}
set worst 0
set worst_cell ""
foreach cell $logic {
  lassign $cell name x y
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set candidates {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {[dict exists $bins $key]} {
        lappend candidates {*}[dict get $bins $key]
      }
    }
  }
  set nearest [expr {2 ** 62}]
  foreach centre $candidates {
    set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
  }
  if {$nearest > $bin} {
    foreach centre $centres {
      set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at (%.1f, %.1f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# RESULTS
set share [expr {100 * $spare_area / $cell_area}]
set worst_um [expr {double($worst) / $dbu}]
record spare_clusters [llength $centres]
record spare_area_um2 [format %.0f $spare_area]
record cell_area_um2 [format %.0f $cell_area]
record spare_share_percent [format %.2f $share]
record logic_cells [llength $logic]
record worst_distance_um [format %.1f $worst_um]
record worst_cell $worst_cell
close $report

if {$share < $share_low || $share > $share_high} {
  puts [format "FAIL spare share %.2f%% lies outside %.1f to %.1f%%" $share $share_low $share_high]
  incr failures
}
if {$worst_um > $distance_limit} {
  puts [format "FAIL %s lies %.1f um from the nearest spare cluster, over %.0f um" $worst_cell $worst_um $distance_limit]
  incr failures
}
if {$failures} {
  puts "CHECK SPARES FAIL"
  exit 1
}
puts "CHECK SPARES PASS"
