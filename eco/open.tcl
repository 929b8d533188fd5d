# INPUTS
foreach name {START RESULT REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
file mkdir $::env(REPORTS) [file dirname $::env(RESULT)]
set ::eco_start [clock seconds]

read_db $::env(START)
source [file join [file dirname [info script]] spare_cells.tcl]

# ROUTING SETTINGS
# Revision A's global route layers and adjustments.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The incremental route records every net whose pins change from here on.
global_route -start_incremental
