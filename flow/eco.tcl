source $::env(DESIGN_DIR)/stage_report.tcl

# ROUTED PARASITICS
# The rules file has one process corner, so both timing corners read the same extraction. The
# port delays refer to the mean clock arrival, so the constraints are read again once the
# extracted clock wires are in.
# Nets that repair creates have no extraction. Their parasitics come from the placement estimate
# set up first, because without it repair took them from wire load models and put buf_1 fanout
# buffers on long scan-enable nets (r11).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
estimate_parasitics -placement
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(EEU_SDC_DIR)/eeu_flow.sdc
report_stage 5_2_route_before_eco clk_pix

# CELLS BEFORE THE ECO
# Each cell's master is kept, so that legalisation later moves only new and resized cells.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# CLOCK BALANCE ON THE EXTRACTED TREE
# The tree stage balanced its taps on estimated clock wires. On r10's extraction the far north
# channels arrived about 0.35 ns after the core taps, which set the skew. Each tap whose earliest
# sink leads the latest sink by more than the skew target gets buffers ahead of it, as many as
# fit without its own latest sink passing the overall latest one.
proc tap_sinks {tap} {
  set sinks {}
  set pending [list [[$tap findITerm X] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|slgcp|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

set step $::env(EEU_CLOCK_PAD_STEP)
set target $::env(EEU_ECO_SKEW_TARGET)
set pad_master [[ord::get_db] findMaster $::env(EEU_CLOCK_BUFFER)]
set spans [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(channel|core)_[a-z0-9_]+$} [$inst getName]] && ![regexp {repeater} [$inst getName]]} {
    set times [lsort -real [lmap pin [tap_sinks $inst] {get_property $pin arrival_max_rise}]]
    if {[llength $times]} {
      dict set spans [$inst getName] [list $inst [lindex $times 0] [lindex $times end]]
    }
  }
}
set latest [tcl::mathfunc::max {*}[lmap {name span} $spans {lindex $span 2}]]
set padded 0
dict for {name span} $spans {
  lassign $span tap earliest last
  set needed [expr {int(ceil(($latest - $target - $earliest) / $step))}]
  set room [expr {int(floor(($latest - $last) / $step))}]
  set count [expr {max(0, min($needed, $room))}]
  puts [format "tap %-28s earliest %6.3f latest %6.3f ns, %d pads" $name $earliest $last $count]
  set input [$tap findITerm A]
  lassign [$input getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set pad [odb::dbInst_create $block $pad_master clkbuf_eco_pad_$padded]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    $input disconnect
    set output [odb::dbNet_create $block clknet_eco_pad_$padded]
    $output setSigType CLOCK
    [$pad findITerm X] connect $output
    $input connect $output
    incr padded
  }
}
global_connect
puts "eco: $padded clock pad buffers"

# REPAIR ON EXTRACTED PARASITICS
# Sign-off's own extraction read up to 12% more capacitance than this one on r10's long nets, so
# the electrical repair keeps a margin. The timing margins leave room for the same difference.
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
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

# ROUTING AGAIN
# A detailed route that started from the existing wires stopped on steps that the router had
# written itself at off-grid macro and port pins (DRT-1010, r10). The changed nets get new global
# routes, and every net is then routed again from its global route.
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: $added cells added, $cleared nets to route again"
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
