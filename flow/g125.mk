# FLOW CONFIGURATION OF THE 125 MHZ GRADE
# Revision A's configuration with the changes that the grade needs. Each section below adds to or
# replaces the settings of the section of the same name in config.mk, and the stage digests read both.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export SDC_FILE = $(DESIGN_DIR)/../constraints/g125/eeu_flow.sdc
export EEU_SDC_DIR = $(DESIGN_DIR)/../constraints/g125

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 8000

# FLOORPLAN
# The grade drops into revision A's place in the chip: its outline is revision A's, not one derived
# from its own cell area.
export EEU_DIE_SIZE = 3202.56 1924.02

# CLOCK TREE
# On revision A's release layout the taps' extracted mean arrivals spread over 0.40 ns (2.38 ns in the
# northern core to 2.79 ns in channel y1), though the tree stage had balanced them on its estimate: the
# estimate puts the core taps 0.14 ns late and the far northern channels up to 0.22 ns early. The taps are
# balanced here on the estimate plus each tap's offset from that extraction (flow/g125_clock_taps.txt, made by
# scripts/clock_tap_offsets.sh), to 0.05 ns below the latest tap, which keeps the latest sinks away from the
# 3.0 ns insertion limit.
export EEU_CLOCK_TAP_OFFSETS = $(DESIGN_DIR)/g125_clock_taps.txt
export EEU_CLOCK_TAP_TARGET = 0.05

# Clock gates are cloned by halving their registers' box (flow/trunk.tcl), so that no share of a gate
# spreads across the core.
export EEU_GATE_BISECT = 1

# The tree stage's repair keeps 0.1 ns of setup in hand at the 8.0 ns period.
export SETUP_SLACK_MARGIN = 0.1
