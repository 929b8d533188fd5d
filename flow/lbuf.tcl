# Line-buffer SRAMs by plane and buffer, for example c0 for u_lbuf_c0.u_sram.u_macro. Stops on a
# missing or doubled macro.
proc line_buffer_macros {} {
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} {
      continue
    }
    if {![regexp {lbuf_([cmyk][0-3])\M} [$inst getName] -> key]} {
      error "SRAM [$inst getName] has no lbuf_<plane><buffer> in its path"
    }
    if {[dict exists $macros $key]} {
      error "line buffer $key is both [[dict get $macros $key] getName] and [$inst getName]"
    }
    dict set macros $key $inst
  }
  foreach plane {c m y k} {
    foreach buffer {0 1 2 3} {
      if {![dict exists $macros $plane$buffer]} {
        error "line buffer $plane$buffer: no $::env(SRAM) instance found"
      }
    }
  }
  return $macros
}

# Column order from north to south. Even positions are R0 with their pins facing down into the
# channel below, odd positions MX facing up, so that each pair shares one channel.
set ::macro_columns {
  west {c0 c1 c2 c3 m0 m1 m2 m3}
  east {y0 y1 y2 y3 k0 k1 k2 k3}
}
