foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design eeu

# CONSTRAINTS READ ALONE
if {[info exists ::env(SDC)]} {
  source flow/strict_sdc.tcl
  read_sdc $::env(SDC)
  report_clock_properties
  puts "[file tail $::env(SDC)] reads alone on [file tail $::env(NETLIST)]"
}

# MODELS
# Each model carries the block's ports and supplies, a clock-to-output arc on every output, and
# setup and hold arcs. Its clock-to-output and clock insertion fall from each corner to the next in
# the order given (slow, typical, fast). A fast model written with the slow corner loaded too
# fails here.
proc arc_times {file} {
  set times {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
    }
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\((?:template_\d+|scalar)\)} $line -> table
    if {$table eq "cell_rise" && $type in {rising_edge max_clock_tree_path}
        && [regexp {values\("([-0-9.eE+]+)} $line -> value]} {
      dict set times "$pin $type $related" $value
      set table ""
    }
  }
  close $channel
  return $times
}

if {[info exists ::env(MODELS)]} {
  set block_ports [lsort [lmap port [get_ports *] {list [get_name $port] [get_property $port direction]}]]
  set failures {}
  set order {}
  foreach {corner file} $::env(MODELS) {
    read_liberty $file
    set cell [get_lib_cells -quiet eeu_$corner/eeu]
    if {![llength $cell]} {
      lappend failures "$corner: [file tail $file] has no cell eeu_$corner/eeu"
      continue
    }

    set model_ports {}
    foreach pin [get_lib_pins eeu_$corner/eeu/*] {
      if {![$pin is_bus]} {
        lappend model_ports [list [get_name $pin] [get_property $pin direction]]
      }
    }
    set supplies {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        lappend supplies [$port name]
      }
    }
    $iterator finish
    set model_ports [lsort $model_ports]
    foreach port $block_ports {
      if {$port ni $model_ports} {
        lappend failures "$corner: the model lacks port {$port}"
      }
    }
    foreach port $model_ports {
      if {$port ni $block_ports} {
        lappend failures "$corner: the model has port {$port}, which the netlist lacks"
      }
    }
    if {![llength $supplies]} {
      lappend failures "$corner: the model has no supply pins"
    }

    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      dict lappend roles [[$arcs to] name] [$arcs role]
    }
    set checks {setup 0 hold 0}
    foreach {port direction} [join $block_ports] {
      set port_roles [expr {[dict exists $roles $port] ? [dict get $roles $port] : {}}]
      if {$direction eq "output" && "Reg Clk to Q" ni $port_roles} {
        lappend failures "$corner: output $port has no clock-to-output arc"
      }
      foreach role {setup hold} {
        if {$role in $port_roles} {
          dict incr checks $role
        }
      }
    }
    dict for {role count} $checks {
      if {!$count} {
        lappend failures "$corner: no input has a $role arc"
      }
    }

    set times [arc_times $file]
    if {[llength $order]} {
      lassign [lindex $order end] previous previous_times
      dict for {key time} $previous_times {
        if {![dict exists $times $key]} {
          lappend failures "$corner: no arc $key"
        } elseif {[dict get $times $key] >= $time} {
          lappend failures "$corner: $key of [dict get $times $key] ns is not below $previous's $time ns"
        }
      }
    }
    lappend order [list $corner $times]
    puts [format "%-5s %s: %d ports, supplies %s, %d inputs with setup and %d with hold arcs, %d clock-to-output and insertion arcs" \
      $corner [file tail $file] [llength $model_ports] $supplies [dict get $checks setup] [dict get $checks hold] [dict size $times]]
  }

  if {[llength $failures]} {
    puts [join [lrange $failures 0 19] \n]
    error "[llength $failures] faults in the models"
  }
  puts "models agree with [file tail $::env(NETLIST)]"
}
