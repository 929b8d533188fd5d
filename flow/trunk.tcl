# Hooks are sourced inside a procedure, so the names that the procedures below share are global.
global block dbu buffer spacing trunk_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster $::env(EEU_CLOCK_BUFFER)]
set spacing [expr {round($::env(EEU_TRUNK_REPEATER_DISTANCE) * $dbu)}]

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Places a clock buffer at a point and gives its output a new net. Returns the output net. Nets
# never take an instance's name, which would clash in the netlist and in the SPEF.
proc add_buffer {name point input_net {rule 1}} {
  global block buffer trunk_nets
  set inst [odb::dbInst_create $block $buffer $name]
  lassign $point x y
  $inst setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  if {$rule} {
    lappend trunk_nets $output
  }
  return $output
}

# Drives a point from a net through repeaters no more than the repeater distance apart, on
# the straight line between them. Returns the net that reaches the point.
proc reach {name from to net} {
  global spacing
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set stages [expr {int(ceil(double($length) / $spacing)) - 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set point [list [expr {round($x1 + $fraction * ($x2 - $x1))}] [expr {round($y1 + $fraction * ($y2 - $y1))}]]
    set net [add_buffer ${name}_repeater_$stage $point $net]
  }
  return $net
}

# CLOCK GATES
# A gate whose registers spread wider than the gate span is cloned, with the registers shared
# among the clones in order along their longer side. The line buffers' working registers lie
# along 650 um of macro edge and the input port's beat registers across the core, and one gate
# for each gave gated branches of three and four levels.
set span_limit [expr {round($::env(EEU_GATE_SPAN) * $dbu)}]
set clones 0

# Equal shares in order along one side can leave a share spread along the other: on the 125 MHz grade's
# layout g02 one beat register of the input unit stood 1.1 mm west of the rest of its share, and its
# leaf, driven from beside the others, reached it with a slew of 181 ps at the typical corner, over
# the 150 ps that sign-off allows on a clock pin. With EEU_GATE_BISECT set to 1 a gate's registers are
# instead halved along the longer side of their own box, again and again, until each share spans no
# more than the gate span (width plus height).
set bisect_gates [expr {[info exists ::env(EEU_GATE_BISECT)] && $::env(EEU_GATE_BISECT) eq "1"}]
proc bisect_loads {loads span_limit} {
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] < 2 || $width + $height <= $span_limit} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [bisect_loads [lrange $loads 0 [expr {$half - 1}]] $span_limit] \
    [bisect_loads [lrange $loads $half end] $span_limit]]
}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [xy $iterm] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set parts [expr {int(ceil(double($width + $height) / $span_limit))}]
  if {$parts < 2} {
    continue
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set size [expr {int(ceil(double([llength $loads]) / $parts))}]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend groups [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
  if {$bisect_gates} {
    set groups [bisect_loads $loads $span_limit]
  }
  for {set part 1} {$part < [llength $groups]} {incr part} {
    set group [lindex $groups $part]
    if {![llength $group]} {
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$part"]
    $clone setLocation {*}[lrange [lindex $group 0] 0 1]
    $clone setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block "[$gated getName]_clone_$part"]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr clones
  }
}
puts "clock gate clones: $clones"

# Each clock gate moves to the centre of the registers that it drives, so that its gated
# branch stays short and the gate joins the tap of its registers' region.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  lassign [centroid $loads] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  incr moved
}
puts "clock gates moved to their registers: $moved"

# SINKS
# Every clock pin that clk_pix reaches, through any buffer that placement repair put on the
# port's net. Those buffers are removed.
set port [$block findBTerm clk_pix]
set root_net [$port getNet]
set sinks {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(EEU_CLOCK_BUFFER) || [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend pending $output
      $iterm disconnect
      [$inst findITerm X] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      continue
    }
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
puts "clk_pix sinks [llength $sinks]"

# REGIONS
# Channel sinks lie inside a macro column's x range and go to the nearest channel in y. The
# rest form the core, cut into columns and rows of equal sink counts.
set columns [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach lower $macros {
  if {[$lower getOrient] ne "MX"} {
    continue
  }
  set low [$lower getBBox]
  set upper ""
  foreach other $macros {
    set high [$other getBBox]
    if {[$other getOrient] eq "R0" && [$high xMin] == [$low xMin] && [$high yMin] > [$low yMax]} {
      if {$upper eq "" || [$high yMin] < [[$upper getBBox] yMin]} {
        set upper $other
      }
    }
  }
  set name [regsub {^u_lbuf_(.*)\.u_sram.*$} [$lower getName] {\1}]
  lappend channels [list $name [$low xMin] [$low xMax] [expr {([$low yMax] + [[$upper getBBox] yMin]) / 2}]]
}

set groups [dict create]
set core_sinks {}
foreach iterm $sinks {
  lassign [xy $iterm] x y
  set best ""
  foreach channel $channels {
    lassign $channel name x_low x_high y_centre
    if {$x >= $x_low && $x <= $x_high && ($best eq "" || abs($y - $y_centre) < $best_distance)} {
      set best $name
      set best_distance [expr {abs($y - $y_centre)}]
    }
  }
  if {$best eq ""} {
    lappend core_sinks $iterm
  } else {
    dict lappend groups channel_$best $iterm
  }
}

proc by_x {a b} {
  return [expr {[lindex [xy $a] 0] - [lindex [xy $b] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [xy $a] 1] - [lindex [xy $b] 1]}]
}
set core_columns $::env(EEU_CORE_TAP_COLUMNS)
set ordered [lsort -command by_x $core_sinks]
set per_column [expr {int(ceil(double([llength $ordered]) / $core_columns))}]
for {set column 0} {$column < $core_columns} {incr column} {
  set slice [lsort -command by_y [lrange $ordered [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
  set half [expr {[llength $slice] / 2}]
  dict set groups core_south_$column [lrange $slice 0 [expr {$half - 1}]]
  dict set groups core_north_$column [lrange $slice $half end]
}

# ROOT AND TRUNK
# A buffer beside the pin, then repeaters on the line to the die centre.
set die [$block getDieArea]
set core [$block getCoreArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set root_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + 2 * [$buffer getHeight]}]]
set trunk_nets [list $root_net]
set net [add_buffer clkbuf_root $root_point $root_net]
set net [reach clkbuf_trunk $root_point $centre $net]
set split [add_buffer clkbuf_split $centre $net]

# SPLIT
# The centre drives four second-level buffers: the west and east columns and the north and
# south halves of the core. Each of those drives its region's taps.
set taps [dict create]
dict for {name members} $groups {
  dict set taps $name [centroid $members]
}
set branches [dict create west {} east {} north {} south {}]
dict for {name point} $taps {
  if {[string match core_north_* $name]} {
    dict lappend branches north $name
  } elseif {[string match core_south_* $name]} {
    dict lappend branches south $name
  } elseif {[lindex $point 0] < [lindex $centre 0]} {
    dict lappend branches west $name
  } else {
    dict lappend branches east $name
  }
}
set clock_nets {}
dict for {branch names} $branches {
  set points {}
  foreach name $names {
    lappend points [dict get $taps $name]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set branch_point [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set net [reach clkbuf_${branch} $centre $branch_point $split]
  set branch_net [add_buffer clkbuf_$branch $branch_point $net]
  foreach name $names {
    set point [dict get $taps $name]
    set net [reach clkbuf_$name $branch_point $point $branch_net]
    set gates {}
    set macros {}
    set plain {}
    foreach iterm [dict get $groups $name] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_slgcp_1"} {
        lappend gates $iterm
      } elseif {[$master isBlock]} {
        lappend macros $iterm
      } else {
        lappend plain $iterm
      }
    }
    foreach {suffix members} [list "" $plain _gates $gates _macros $macros] {
      if {![llength $members]} {
        continue
      }
      set tap_net [add_buffer clkbuf_$name$suffix $point $net 0]
      foreach iterm $members {
        $iterm connect $tap_net
      }
      lappend clock_nets [$tap_net getName]
      puts [format "tap %-22s %5d sinks at %8.1f %8.1f um" $name$suffix [llength $members] \
        [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
    }
  }
}

# NON-DEFAULT RULE
# Trunk and split nets get double width and spacing on the upper layers.
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREES BELOW THE TAPS
# Clock gates and macros hang on taps of their own, so that the gated branches start early and
# the tree builder keeps no separate macro tree. The taps are balanced by padding once the trees
# are built.
# The tree builder works on the tap nets, on every net behind a clock gate, and on clk_reg.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets [[[$block findBTerm clk_reg] getNet] getName]
global_connect
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "] -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none \
  -buf_list [list $::env(EEU_LEAF_BUFFER) $::env(EEU_TREE_BUFFER)] -tree_buf $::env(EEU_TREE_BUFFER) \
  -sink_clustering_buffer $::env(EEU_LEAF_BUFFER)]
puts "tree nets [llength $clock_nets]"
