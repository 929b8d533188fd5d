source $::env(DESIGN_DIR)/lbuf.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::die [$block getDieArea]
set ::macros [line_buffer_macros]
set dbu $::dbu
set macros $::macros

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_name $port]
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Spreads pins evenly over a span of an edge, on the layer's tracks, first pin at the low end.
proc place_row {names edge layer low high} {
  set dbu $::dbu
  set die $::die
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {$edge eq "bottom" ? [$tech_layer getPitchX] : [$tech_layer getPitchY]}]
  set width [$tech_layer getWidth]
  set length [expr {max(2 * $width, int(ceil([$tech_layer getArea] * $dbu * $dbu / $width)))}]
  set step [expr {max(2, ($high - $low) / ([llength $names] + 1) / $pitch) * $pitch}]
  set position [expr {($low / $pitch + 1) * $pitch}]
  if {$position + ([llength $names] - 1) * $step > $high} {
    error "[llength $names] pins do not fit on the $edge edge between $low and $high"
  }
  foreach name $names {
    switch $edge {
      left { set location [list [$die xMin] $position]; set size [list $length $width] }
      right { set location [list [$die xMax] $position]; set size [list $length $width] }
      bottom { set location [list $position [$die yMin]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [lmap value $location {expr {double($value) / $dbu}}] \
      -pin_size [lmap value $size {expr {double($value) / $dbu}}]
    set position [expr {$position + $step}]
  }
}

# Mouth of the channel between an R0 macro and the MX macro below it, less a clearance.
proc channel_span {upper lower} {
  set macros $::macros
  set dbu $::dbu
  set clearance [expr {2 * $dbu}]
  set bottom [expr {[[[dict get $macros $lower] getBBox] yMax] + $clearance}]
  set top [expr {[[[dict get $macros $upper] getBBox] yMin] - $clearance}]
  return [list $bottom $top]
}

# PIXEL INPUT AND REGISTER PORT
# West edge, in the mouths of the two southern west channels.
place_row [ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid s_axis_tready}] left Metal3 {*}[channel_span m0 m1]
place_row [ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}] left Metal3 {*}[channel_span m2 m3]

# PIXEL OUTPUT
# East edge, in the mouths of the two southern east channels, upper lane in the northern one.
set video [ports {m_vid_data[*]}]
place_row [lrange $video 24 47] right Metal3 {*}[channel_span k0 k1]
place_row [concat [lrange $video 0 23] m_vid_valid] right Metal3 {*}[channel_span k2 k3]

# CLOCKS, RESETS AND TEST
# South edge, just east of the west column, clk_pix nearest the corner.
set column_edge [[[dict get $macros m3] getBBox] xMax]
place_row [ports {clk_pix rst_pix_n clk_reg rst_reg_n test_mode scan_en scan_in[*] scan_out[*]}] \
  bottom Metal2 [expr {$column_edge + 10 * $dbu}] [expr {$column_edge + 70 * $dbu}]
