# Worst setup paths of clk_pix by class, at the slow corner, on one database of the flow. The classes are
# those that bind the pixel clock: the input unit's position register to the line-buffer controller's
# address copies, the SRAM read data to its retiming registers, the trap decision, and the rest.
#   ODB       the database
#   SDC       functional constraints (the grade's or revision A's)
#   PARASITICS placement, global_route or a SPEF file (read at the slow corner, capacitance scaled
#             by 1.12 as sign-off scales it)
#   REPORT    the report file
#   COUNT     paths shown per class (5 unless given)
foreach name {ODB SDC PARASITICS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PATH CLASSES FAIL $name is not set"
    exit 1
  }
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
source $platform/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.6E-04
switch -glob -- $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  *.spef {
    set source [open $::env(PARASITICS)]
    set target [file tempfile scaled /tmp/path_classes.spef]
    fconfigure $source -translation binary
    fconfigure $target -translation binary
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
        puts $target [format "*C_UNIT %.6g %s" [expr {$value * 1.12}] $unit]
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    read_spef $scaled
    file delete $scaled
  }
  default {
    puts "PATH CLASSES FAIL PARASITICS $::env(PARASITICS) is not placement, global_route or a SPEF file"
    exit 1
  }
}

# The port budgets refer to the mean clock arrival, so the constraints are read once the parasitics are.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(SDC)

# CLASSES
# By start and end point, first match wins.
set classes {
  position_to_address {^u_input/position} {address_copy}
  sram_read_to_retiming {u_macro} {retimed_word}
  trap_decision {} {^u_trap/}
  other {} {}
}

proc class_of {start end} {
  foreach {name from to} $::classes {
    if {($from eq "" || [regexp $from $start]) && ($to eq "" || [regexp $to $end])} {
      return $name
    }
  }
}

set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack \
  -to [get_clocks clk_pix]]
set found [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set class [class_of $start $end]
  dict lappend found $class [list [get_property $path slack] $start $end]
}
set report [open $::env(REPORT) w]
puts $report "database $::env(ODB)"
puts $report "constraints $::env(SDC), parasitics $::env(PARASITICS), slow corner, clk_pix setup, worst [llength $paths] endpoints"
foreach {name from to} $classes {
  if {![dict exists $found $name]} {
    puts $report [format "%-22s no path among the worst %d endpoints" $name [llength $paths]]
    continue
  }
  set list [dict get $found $name]
  puts $report [format "%-22s worst %7.3f ns, %d endpoints" $name [lindex $list 0 0] [llength $list]]
  foreach item [lrange $list 0 [expr {$count - 1}]] {
    puts $report [format "    %7.3f  %s -> %s" {*}$item]
  }
}
close $report
puts [exec cat $::env(REPORT)]
