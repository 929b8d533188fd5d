# Insertion delay and skew of clk_pix over every sink, SRAM clock pins included. The limits bind
# at the slow corner, and the fast corner only gives its figures. The specification's limits are
# 3.0 ns and 0.6 ns; a layout with a tighter target gives it in INSERTION_LIMIT or SKEW_LIMIT (ns),
# and its functional constraints in SDC (revision A's unless given).
set insertion_limit 3.0
set skew_limit 0.6
set sdc constraints/eeu_func.sdc
foreach {name variable} {INSERTION_LIMIT insertion_limit SKEW_LIMIT skew_limit SDC sdc} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
foreach {name value} [list INSERTION_LIMIT $insertion_limit SKEW_LIMIT $skew_limit] {
  if {![string is double -strict $value] || $value <= 0} {
    puts "CLOCK TREE FAIL $name $value is not a time in ns"
    exit 1
  }
}

foreach name {ODB SPEF CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK TREE FAIL $name is not set"
    exit 1
  }
}
foreach name {ODB SPEF} {
  if {![file readable $::env($name)]} {
    puts "CLOCK TREE FAIL $name $::env($name) is not readable"
    exit 1
  }
}
set corner $::env(CORNER)

# CORNERS
# The flow's SPEF is the same extraction as sign-off's typical one. Sign-off derives its slow and
# fast parasitics from it by the SPEF capacitance unit alone (1.12 and 0.88), resistance unchanged,
# so the same is done here.
set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88}
}
if {![dict exists $corners $corner]} {
  puts "CLOCK TREE FAIL corner $corner is not one of [dict keys $corners]"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corners $corner stdcell].lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $corners $corner sram].lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc

# SCALED PARASITICS
set scale [dict get $corners $corner capacitance]
set source [open $::env(SPEF)]
set target [file tempfile scaled_spef clock_tree.spef]
fconfigure $source -translation binary
fconfigure $target -translation binary
set unit ""
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
    puts $target [format "*C_UNIT %.6g %s" [expr {$value * $scale}] $unit]
    break
  }
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    break
  }
  puts $target $line
}
if {$unit eq ""} {
  close $source
  close $target
  file delete $scaled_spef
  puts "CLOCK TREE FAIL no *C_UNIT line in the header of $::env(SPEF)"
  exit 1
}
fcopy $source $target
close $source
close $target
set read_error [catch {read_spef $scaled_spef} message]
file delete $scaled_spef
if {$read_error} {
  puts "CLOCK TREE FAIL $::env(SPEF) could not be read: $message"
  exit 1
}

# LATE ARRIVAL AT EVERY SINK
set arrivals {}
foreach pin [all_registers -clock clk_pix -clock_pins] {
  lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
if {[llength $arrivals] < 1000} {
  puts "CLOCK TREE FAIL only [llength $arrivals] clk_pix sinks found"
  exit 1
}
set sorted [lsort -real -index 1 $arrivals]
lassign [lindex $sorted 0] earliest_pin earliest
lassign [lindex $sorted end] latest_pin insertion
set skew [expr {$insertion - $earliest}]
puts [format "limits: insertion %.3f ns, skew %.3f ns, constraints %s" $insertion_limit $skew_limit $sdc]
puts [format "corner %s  sinks %d  earliest %.3f ns (%s)  latest %.3f ns (%s)  skew %.3f ns" \
  $corner [llength $sorted] $earliest $earliest_pin $insertion $latest_pin $skew]
if {$corner ne "slow"} {
  puts "CLOCK TREE FIGURES $corner corner, limits not applied"
  exit 0
}

# LISTED MISSES
# A released figure over its limit stands in PENDING as a row keyed ROW-insertion or ROW-skew,
# whose reason begins with that figure in ns. The figure passes as open up to the listed value.
foreach name {PENDING ROW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK TREE FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(PENDING)]} {
  puts "CLOCK TREE FAIL $::env(PENDING) is not readable"
  exit 1
}
set listed {}
set file [open $::env(PENDING)]
while {[gets $file line] >= 0} {
  set key [lindex [regexp -inline {^\S+} $line] 0]
  if {$key ni [list $::env(ROW)-insertion $::env(ROW)-skew]} {
    continue
  }
  if {[dict exists $listed $key]} {
    puts "CLOCK TREE FAIL $key is listed twice in $::env(PENDING)"
    exit 1
  }
  if {![regexp {^\S+\s+([0-9]+(\.[0-9]+)?) ns\M} $line -> figure]} {
    puts "CLOCK TREE FAIL row $key of $::env(PENDING) does not begin with its figure in ns"
    exit 1
  }
  dict set listed $key $figure
}
close $file

set failures 0
set open 0
foreach {quantity value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
  set key $::env(ROW)-$quantity
  set shown [format %.3f $value]
  if {![dict exists $listed $key]} {
    if {$value > $limit} {
      puts "CLOCK TREE FAIL $quantity $shown ns over $limit ns"
      incr failures
    }
  } elseif {$value <= $limit} {
    puts "CLOCK TREE FAIL $quantity $shown ns within $limit ns, but $key is still listed in $::env(PENDING)"
    incr failures
  } elseif {$shown > [dict get $listed $key]} {
    puts "CLOCK TREE FAIL $quantity $shown ns over $limit ns and over the [dict get $listed $key] ns listed in $::env(PENDING)"
    incr failures
  } else {
    puts "CLOCK TREE OPEN $quantity $shown ns over $limit ns, listed in $::env(PENDING) as $key at [dict get $listed $key] ns"
    incr open
  }
}
if {$failures} {
  exit 1
}
if {$open} {
  puts "CLOCK TREE OPEN"
} else {
  puts "CLOCK TREE PASS"
}
