# Writes the netlist of a database and traces its scan chains from each scan_out back to its
# scan_in, for the shift simulation. Inputs come from the environment: ODB and WORK (output folder).
foreach name {ODB WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SCAN SHIFT FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "SCAN SHIFT FAIL $::env(ODB) is missing"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
write_verilog $::env(WORK)/eeu_scan.v

proc fail {message} {
  puts "SCAN SHIFT FAIL $message"
  exit 1
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers and delay cells pass a signal unchanged from A to X.
proc passes {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyg)} [[$inst getMaster] getName]]
}

# Source of a net through buffers: a port name, a cell's output pin or nothing. Results are kept,
# because a clock or enable net before repair has thousands of pins.
proc source_of {net} {
  if {![info exists ::sources($net)]} {
    set ::sources($net) [trace_source $net]
  }
  return $::sources($net)
}

proc trace_source {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return {}
    }
    set inst [$iterm getInst]
    if {![passes $inst] || [[$inst findITerm A] getNet] eq "NULL"} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  fail "net [$net getName] loops through buffers"
}

# Clock port of a clock pin through buffers and clock gates, and whether a gate lies on the way.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    set net [[$inst findITerm GATE_N] getNet]
  }
  set gated 0
  while {$net ne "NULL"} {
    lassign [source_of $net] kind item
    if {$kind eq "port"} {
      return [list $item $gated]
    }
    if {$kind ne "cell" || [$item findITerm GCLK] eq "NULL"} {
      break
    }
    set gated 1
    set net [[$item findITerm CLK] getNet]
  }
  fail "clock of [$inst getName] comes from no port"
}

# CHAINS
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend chains $bit
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  fail "no scan_out ports"
}

set position [dict create]
set lengths {}
set summary {}
foreach chain $chains {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set cells {}
  set latches 0
  while 1 {
    lassign [source_of $net] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_in\[$chain\]"} {
        fail "chain $chain starts at $item"
      }
      break
    }
    if {$kind ne "cell"} {
      fail "chain $chain breaks at net [$net getName]"
    }
    set master [[$item getMaster] getName]
    if {[$item findITerm SCD] ne "NULL"} {
      if {[dict exists $position [$item getName]]} {
        fail "[$item getName] is in two chains or a loop"
      }
      lappend cells $item
      dict set position [$item getName] [list $chain 0]
      set net [[$item findITerm SCD] getNet]
    } elseif {[$item findITerm GATE_N] ne "NULL"} {
      incr latches
      set net [[$item findITerm D] getNet]
    } else {
      fail "chain $chain passes through [$item getName] ($master)"
    }
    if {$net eq "NULL"} {
      fail "chain $chain ends on an open scan input of [$item getName]"
    }
  }
  set cells [lreverse $cells]
  set index 0
  foreach inst $cells {
    dict set position [$inst getName] [list $chain $index]
    incr index
  }
  dict set members $chain $cells
  lappend lengths [llength $cells]
  lappend summary [format "chain %d: %d cells, %d lockup latch(es), last %s" $chain [llength $cells] $latches [[lindex $cells end] getName]]
}

# Every scan cell sits in a chain, with its enable on scan_en.
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {![dict exists $position [$inst getName]]} {
    fail "[$inst getName] is in no chain"
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [source_of $enable] ne {port scan_en}} {
    fail "scan enable of [$inst getName] does not come from scan_en"
  }
}

# CAPTURE EXPECTATIONS
# For a pulse of one clock, a cell of the other clock keeps its loaded bit. A cell of the pulsed
# clock behind no clock gate takes a tied value, or the loaded bit of the scan cell that drives
# its D pin through buffers. Other cells are not checked.
set longest [tcl::mathfunc::max {*}$lengths]
foreach clock {clk_pix clk_reg} {
  set codes [lrepeat [expr {[llength $chains] * $longest}] 00000000]
  foreach chain $chains {
    set index 0
    foreach inst [dict get $members $chain] {
      lassign [clock_of $inst] port gated
      set code 00000000
      if {$port ne $clock} {
        set code 10000000
      } elseif {!$gated} {
        lassign [source_of [[$inst findITerm D] getNet]] kind item
        if {$kind eq "cell" && [[$item getMaster] getName] eq "sg13g2_tielo"} {
          set code 20000000
        } elseif {$kind eq "cell" && [[$item getMaster] getName] eq "sg13g2_tiehi"} {
          set code 30000000
        } elseif {$kind eq "cell" && [dict exists $position [$item getName]]} {
          lassign [dict get $position [$item getName]] source_chain source_index
          set code [format "4%01x%06x" $source_chain $source_index]
        }
      }
      lset codes [expr {[lsearch $chains $chain] * $longest + $index}] $code
      incr index
    }
  }
  set file [open $::env(WORK)/capture_$clock.mem w]
  puts $file [join $codes \n]
  close $file
}

set file [open $::env(WORK)/chains.svh w]
puts $file "localparam int CHAINS = [llength $chains];"
puts $file "localparam int LONGEST = $longest;"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
close $file
puts [join $summary \n]
