# Every SDC read by the flow fails on a warning, such as a name that matches nothing, instead of
# dropping the constraint.
if {[info commands ::sta::sta_warn_logged] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_logged
  set ::sta::sdc_warnings {}

  proc ::sta::sta_warn {id message} {
    lappend ::sta::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_logged $id $message
  }

  rename ::read_sdc ::read_sdc_lenient
  proc ::read_sdc {args} {
    set ::sta::sdc_warnings {}
    uplevel 1 [list ::read_sdc_lenient {*}$args]
    if {[llength $::sta::sdc_warnings]} {
      error "SDC [lindex $args end] gave [llength $::sta::sdc_warnings] warnings:\n[join $::sta::sdc_warnings \n]"
    }
  }
}
