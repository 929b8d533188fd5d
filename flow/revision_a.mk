# FLOW CONFIGURATION OF REVISION A
# The shared configuration with revision A's own settings. Each section below adds to or replaces the
# settings of the section of the same name in config.mk, and the stage digests read both.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The outline was fixed from the cell area at RTL freeze and stays, so that a new layout of revision A drops
# into the same place in the chip, as the 125 MHz grade does. Later RTL changes move the utilization at
# placement start instead.
export EEU_DIE_SIZE = 3202.56 1924.02

# CLOCK TREE
# Balanced on the tree stage's estimate alone, the taps' extracted mean arrivals spread over 0.40 ns, and
# sign-off's slow parasitics put the skew over every sink above 0.6 ns. The taps are balanced on the estimate
# plus each tap's offset from an extraction of revision A's released layout (flow/g125_clock_taps.txt, which the
# 125 MHz grade reads too), to 0.05 ns below the latest tap, and clock gates are cloned by halving their
# registers' box, as on the grade.
export EEU_CLOCK_TAP_OFFSETS = $(DESIGN_DIR)/g125_clock_taps.txt
export EEU_CLOCK_TAP_TARGET = 0.05
export EEU_GATE_BISECT = 1
