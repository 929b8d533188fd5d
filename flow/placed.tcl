# UNTIMED ENDPOINTS
# Until the chains are stitched, the scan data and enable pins of every scan flop are left open
# by scan replacement, or hang on tie cells, and need no timing. Any other unconstrained
# endpoint, output without a delay, unclocked register or loop stops the flow. The resets have
# no input delay by design.
set untimed {}
foreach problem [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  set message [lindex $problem 0]
  foreach name [lrange $problem 1 end] {
    set pin [sta::find_pin $name]
    if {[string match "*unconstrained endpoints*" $message] && $pin ne "NULL" && [$pin net] eq "NULL" \
        && [regexp {/SC[DE]$} $name]} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $message] && $pin ne "NULL" && [$pin net] ne "NULL"} {
      set tied 0
      foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
        if {[[[$driver instance] cell] name] in {sg13g2_tiehi sg13g2_tielo}} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
    }
    lappend untimed "$message $name"
  }
}
foreach line [lrange $untimed 0 49] {
  puts $line
}
if {[llength $untimed]} {
  error "[llength $untimed] endpoints or ports are not timed"
}

# SLACK AFTER GLOBAL PLACEMENT
report_tns
report_wns
report_worst_slack -min
