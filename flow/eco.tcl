source $::env(DESIGN_DIR)/stage_report.tcl

# ROUTED PARASITICS
# The rules file has one process corner, so both timing corners read the same extraction. The
# port delays refer to the mean clock arrival, so the constraints are read again once the
# extracted clock wires are in.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(EEU_SDC_DIR)/eeu_flow.sdc
report_stage 5_2_route_before_eco clk_pix

# NETLIST BEFORE REPAIR
# Each net's pins and each cell's master are kept, so that only nets whose pins change or move
# lose their wires.
set block [ord::get_db_block]
set masters [dict create]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set placed [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR ON EXTRACTED PARASITICS
# Sign-off's own extraction read up to 12% more capacitance than this one on r10's long nets, so
# the electrical repair keeps a margin. The timing margins leave room for the same difference.
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
repair_design -cap_margin $::env(EEU_ECO_ELECTRICAL_MARGIN) -slew_margin $::env(EEU_ECO_ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(EEU_ECO_SETUP_MARGIN) -max_passes $::env(EEU_ECO_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(EEU_ECO_HOLD_MARGIN) -max_passes $::env(EEU_ECO_REPAIR_PASSES)

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that repair did not touch are locked, so that legalisation moves only the others.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS TO ROUTE AGAIN
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $placed $inst_name] || [dict get $placed $inst_name] ne [$inst getLocation]
          || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco: $added cells added, $changed nets to route again"

global_route -end_incremental
detailed_route {*}$::all_args

# ANTENNAS ON THE NEW ROUTES
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$::all_args
  incr rounds
}

# SLACK AFTER THE ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
read_sdc $::env(EEU_SDC_DIR)/eeu_flow.sdc
report_stage 5_2_route_after_eco clk_pix
report_check_types -max_slew -max_capacitance -max_fanout -violators
