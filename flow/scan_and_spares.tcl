# SPARE CLUSTERS
source $::env(DESIGN_DIR)/spares.tcl

# SCAN CHAINS
source $::env(DESIGN_DIR)/chains.tcl
