source [file join [file dirname [info script]] open.tcl]

# TRAP SUPPRESSION
# A lane suppresses trapping where its centre pixel is a thin K line with no C, M or Y ink:
#   keep = ~(K_ink & K_thin & ~C_ink & ~M_ink & ~Y_ink)
# Each plane's decision gate then takes its enable through a mux that passes the enable while
# keep is high and its tied-low input otherwise. Planes are C, M, Y, K in order, and the kept
# registers are flattened plane by plane, two lanes each.
foreach lane {0 1} {
  set registers [lmap plane {0 1 2 3} {find_register "u_trap/centre_ink\[[expr {2 * $plane + $lane}]\]"}]
  lappend registers [find_register "u_trap/centre_thin\[[expr {6 + $lane}]\]"]
  lassign [lmap register $registers {pin_net $register Q}] c_ink m_ink y_ink k_ink k_thin
  set decisions [lmap plane {0 1 2} {find_instance "u_trap/g_lane\[$lane\].g_plane\[$plane\].u_decision.u_cell"}]
  set point [midpoint [concat $registers $decisions]]

  set k_line_n [gate nand2 $point b1_lane${lane}_k_line_n A $k_ink B $k_thin]
  set no_cm [gate nor2 $point b1_lane${lane}_no_cm A $c_ink B $m_ink]
  set k_only [gate nor2 $point b1_lane${lane}_k_only A $y_ink B $k_line_n]
  set keep [gate nand2 $point b1_lane${lane}_keep A $no_cm B $k_only]

  foreach plane {0 1 2} decision $decisions {
    set enable [pin_net [find_register "u_regs/g_trap_lane\[$lane\].lane_enable\[$plane\]"] Q]
    if {[pin_net $decision A] ni [equal_nets $enable]} {
      error "[plain_name $decision]/A is not on the enable of lane $lane plane $plane"
    }
    set gated [gate mux2 [centre $decision] b1_lane${lane}_enable_$plane A1 $enable S $keep]
    attach $decision A $gated
  }
}

source [file join [file dirname [info script]] route.tcl]
