# Each receiving plane and lane has its own trap enable flop, whose output feeds one decision
# gate and, through it, only that plane's and lane's width bits. The B stepping's trap
# suppression goes in front of that gate.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "TRAP ENABLES FAIL no database (set ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Names keep the backslashes of escaped brackets in the database.
proc plain {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc sequential {inst} {
  return [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# FLOPS REACHED THROUGH LOGIC
proc endpoints {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[sequential $inst]} {
        lappend found [plain $inst]
      } elseif {[set next [output_net $inst]] ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $found
}

set failures 0
foreach lane {0 1} {
  foreach plane {0 1 2} {
    set flops {}
    foreach inst [$block getInsts] {
      if {[string first "g_trap_lane\[$lane\].lane_enable\[$plane\]" [plain $inst]] >= 0} {
        lappend flops $inst
      }
    }
    if {[llength $flops] != 1} {
      puts "TRAP ENABLES FAIL lane $lane plane $plane: [llength $flops] enable flops"
      incr failures
      continue
    }
    # The register's own hold and read-back logic stays in u_regs; outside it, the enable may
    # drive only its decision gate.
    set loads {}
    foreach iterm [[output_net [lindex $flops 0]] getITerms] {
      if {[$iterm isInputSignal] && ![string match "u_regs/*" [plain [$iterm getInst]]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne "sg13g2_and2_1"} {
      puts "TRAP ENABLES FAIL lane $lane plane $plane: enable drives [llength $loads] loads outside the register file, not one decision gate"
      incr failures
      continue
    }
    set first [expr {24 * $lane + 6 * $plane}]
    set reached [endpoints [output_net [lindex $loads 0]]]
    set foreign {}
    foreach name $reached {
      if {![regexp {u_trap/out_data\[(\d+)\]} $name -> bit] || $bit < $first || $bit > $first + 3} {
        lappend foreign $name
      }
    }
    if {![llength $reached] || [llength $foreign]} {
      puts "TRAP ENABLES FAIL lane $lane plane $plane: decision reaches [llength $reached] flops, [llength $foreign] outside bits $first..[expr {$first + 3}]: [lrange $foreign 0 3]"
      incr failures
      continue
    }
    puts "lane $lane plane $plane: [plain [lindex $flops 0]] -> [plain [lindex $loads 0]] -> [llength $reached] width flops"
  }
}
if {$failures} {
  puts "TRAP ENABLES FAIL $failures of 6"
  exit 1
}
puts "TRAP ENABLES PASS"
