set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A clock net traces back through clock gates and buffers to its port.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "clock net [$net getName] comes from [$inst getName], which is no clock gate or buffer"
      }
      return [clock_port [$input getNet]]
    }
  }
  error "clock net [$net getName] has no driver"
}

# SCAN CELLS
# Every flop with scan data and enable pins, spares included, as {inst x y clock}.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan cell [$inst getName] has no clock"
  }
  set clock [clock_port $clock_net]
  if {$clock ni {clk_pix clk_reg}} {
    error "scan cell [$inst getName] is clocked from $clock"
  }
  set box [$inst getBBox]
  lappend cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend chains $bit
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  error "design has no scan_in ports"
}

# PARTITION
# Recursive bisection across the longer side of each part gives compact parts of equal size.
proc split_cells {cells parts} {
  if {$parts == 1} {
    return [list $cells]
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $cells]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $cells]) * $low_parts / $parts))}]
  return [concat [split_cells [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [split_cells [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}
# Parts are taken from west to east for the ports in their order along the south edge.
set keyed {}
foreach group [split_cells $cells [llength $chains]] {
  lappend keyed [list [expr {[tcl::mathop::+ {*}[lmap cell $group {lindex $cell 1}]] / [llength $group]}] $group]
}
set groups [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

# The register clock's cells all go to the part that holds most of them, at the head of its
# chain, so that the chain crosses clocks once.
set register_cells {}
set lost {}
set register_group 0
set most 0
set index 0
foreach group $groups {
  set count [llength [lsearch -all -index 3 $group clk_reg]]
  if {$count > $most} {
    set most $count
    set register_group $index
  }
  lappend register_cells {*}[lsearch -all -inline -index 3 $group clk_reg]
  lset groups $index [lsearch -all -inline -index 3 -not $group clk_reg]
  lappend lost $count
  incr index
}

# Each part that gave up register cells takes back as many of the receiving part's cells that lie
# nearest its own centre, which keeps the chains equal.
set receiver [lindex $groups $register_group]
for {set index 0} {$index < [llength $groups]} {incr index} {
  set group [lindex $groups $index]
  set count [lindex $lost $index]
  if {$index == $register_group || $count == 0} {
    continue
  }
  set center_x [expr {[tcl::mathop::+ {*}[lmap cell $group {lindex $cell 1}]] / [llength $group]}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap cell $group {lindex $cell 2}]] / [llength $group]}]
  set receiver [lsort -integer -index 4 [lmap cell $receiver {
    list {*}[lrange $cell 0 3] [expr {abs([lindex $cell 1] - $center_x) + abs([lindex $cell 2] - $center_y)}]
  }]]
  lset groups $index [concat $group [lmap cell [lrange $receiver 0 [expr {$count - 1}]] {lrange $cell 0 3}]]
  set receiver [lmap cell [lrange $receiver $count end] {lrange $cell 0 3}]
}
lset groups $register_group $receiver

# ORDER
# A serpentine over strips along the part's longer side, starting at the corner nearest the
# given point. The strip count balances hops along a strip against hops across it.
proc serpentine {cells start_x start_y} {
  if {[llength $cells] < 2} {
    return $cells
  }
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  if {$ux - $lx >= $uy - $ly} {
    lassign [list 1 2 $lx $ux $ly $uy $start_x $start_y] along across along_low along_high across_low across_high start_along start_across
  } else {
    lassign [list 2 1 $ly $uy $lx $ux $start_y $start_x] along across along_low along_high across_low across_high start_along start_across
  }
  set span_along [expr {max(1, $along_high - $along_low)}]
  set span_across [expr {max(1, $across_high - $across_low)}]
  set strips [expr {max(1, int(round(sqrt([llength $cells] * double($span_across) / (3.0 * $span_along)))))}]
  set buckets [lrepeat $strips {}]
  foreach cell $cells {
    set strip [expr {min($strips - 1, int(double([lindex $cell $across] - $across_low) * $strips / $span_across))}]
    lset buckets $strip [concat [lindex $buckets $strip] [list $cell]]
  }
  if {abs($start_across - $across_high) < abs($start_across - $across_low)} {
    set buckets [lreverse $buckets]
  }
  set forward [expr {abs($start_along - $along_low) <= abs($start_along - $along_high)}]
  set order {}
  foreach bucket $buckets {
    set sorted [lsort -integer -index $along $bucket]
    lappend order {*}[expr {$forward ? $sorted : [lreverse $sorted]}]
    set forward [expr {!$forward}]
  }
  return $order
}

# A synchroniser's first stage must feed only its second stage in functional mode, so it never
# ends a chain or drives a lockup latch. It swaps places with the nearest cell before it.
proc first_stage_off_end {order} {
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position >= 0 && [regexp {stage_first} [[lindex $order $position 0] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    error "a chain holds only synchroniser first stages"
  }
  set cell [lindex $order $position]
  lset order $position [lindex $order $last]
  lset order $last $cell
  return $order
}

# STITCHING
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin name} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report {}
foreach chain $chains group $groups {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "scan_in\[$chain\] has no scan_out\[$chain\]"
  }
  set pin [$scan_in getBBox]
  set start_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set start_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set head {}
  if {$chain == [lindex $chains $register_group]} {
    set head [first_stage_off_end [serpentine $register_cells $start_x $start_y]]
    set start_x [lindex $head end 1]
    set start_y [lindex $head end 2]
  }
  set body [first_stage_off_end [serpentine $group $start_x $start_y]]

  # HEAD OF THE CHAIN
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  # A buffer beside the pin takes the port, so that no scan input drives a flop straight from the
  # chip's wire (r10 and r13 failed sign-off's port buffer check on the scan inputs).
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_in_${chain}_buffer]
  place_near $buffer [$pin xMin] [[$block getCoreArea] yMin]
  attach $buffer A $net
  set net [output_net $buffer X scan_in_${chain}_buffered]
  set wire 0
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set index 0
  foreach cell [concat $head $body] {
    lassign $cell inst cell_x cell_y
    incr wire [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    lassign [list $cell_x $cell_y] x y
    attach $inst SCD $net
    set net [output_net $inst Q "scan_${chain}_$index"]
    incr index

    # The lockup latch is transparent while clk_reg is low, so it holds the last clk_reg bit
    # over the rising edge at which the later clk_pix tree captures it.
    if {[llength $head] && $inst eq [lindex $head end 0]} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$chain]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_${chain}_tie]
      place_near $latch $cell_x $cell_y
      place_near $tie $cell_x $cell_y
      set high [odb::dbNet_create $block scan_lockup_${chain}_high]
      [$tie findITerm L_HI] connect $high
      attach $latch RESET_B $high
      attach $latch GATE_N [[$inst findITerm CLK] getNet]
      attach $latch D $net
      set net [output_net $latch Q scan_lockup_${chain}_q]
    }
  }

  # TAIL OF THE CHAIN
  # The RTL ties scan_out low. The tie goes, and a buffer beside the pin drives the port.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      error "scan_out\[$chain\] is driven by [$inst getName], not by a tie"
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_${chain}_buffer]
  set pin [$scan_out getBBox]
  place_near $buffer [$pin xMin] [[$block getCoreArea] yMin]
  attach $buffer A $net
  attach $buffer X $out_net
  incr wire [expr {abs([$pin xMin] - $x) + abs([$pin yMin] - $y)}]

  lappend report [format "%-6d %-12s %-13s %6d %8d %8s %10.0f  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    $index [llength $head] [expr {[llength $head] ? "yes" : "no"}] [expr {double($wire) / $dbu}] \
    [[lindex $body end 0] getName]]
}

# SCAN ENABLE TREE
# Repair alone drives thousands of enable pins through a deep chain of small buffers. Each level
# here groups its loads by location in eights, the fanout limit, and drives each group from its
# centre, up to a single buffer.
proc enable_tree {loads prefix} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $loads] > 1} {
    set drivers {}
    set index 0
    foreach group [split_cells $loads [expr {([llength $loads] + 7) / 8}]] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set master [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 3)}]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buffer_${level}_$index]
      place_near $buffer $x $y
      set net [odb::dbNet_create $block ${prefix}_${level}_$index]
      [$buffer findITerm X] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr index
    }
    set loads $drivers
    incr level
  }
  puts "Scan enable tree $prefix: $level levels"
  return [lindex $loads 0 0]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $port_loads 0] getInst]
  $port_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  set scan_enable [[$port_buffer findITerm X] getNet]
}

# The buffers that placement put on the clock gates' test enable go, and their loads join the tree.
set loads {}
set removed {}
set pending [list $scan_enable]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend pending [[$inst findITerm X] getNet]
      lappend removed $inst
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $removed {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Scan enable: [llength $removed] placement buffers removed"
foreach cell $cells {
  lappend loads [[lindex $cell 0] findITerm SCE]
}

# The register clock's loads and the clock gates take branches of their own with fewer levels,
# because their clocks arrive earlier than the mean clk_pix arrival that the input delay refers to.
set branches [dict create register {} gates {} cells {}]
foreach iterm $loads {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set load [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_port [$clock getNet]] eq "clk_reg"} {
    dict lappend branches register $load
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    dict lappend branches gates $load
  } else {
    dict lappend branches cells $load
  }
}
dict for {branch group} $branches {
  if {[llength $group]} {
    [enable_tree $group scan_enable_$branch] connect $scan_enable
  }
}

# REPORT
set lines [list [format "%-6s %-12s %-13s %6s %8s %8s %10s  %s" chain input output cells clk_reg lockup wire_um last_cell]]
lappend lines {*}$report
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/3_4_scan_chains.rpt w]
  puts $file [join $lines \n]
  close $file
}
puts [join $lines \n]
