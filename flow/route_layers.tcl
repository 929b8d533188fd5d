# LAYER ADJUSTMENTS
# Most of the Metal2 and Metal3 tracks are left to the detailed router for pin access, which is
# where its run time goes. They are set here and not in the floorplan, because the placer reads
# the floorplan's adjustment and would inflate the cells by as much.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# WIRE CAPACITANCE
# The platform gives Metal5 0.086 fF/um and Metal4 0.166 fF/um. Long nets of the layouts built after the
# carried threshold extract at about 0.25 fF/um on both (on the 125 MHz grade's first such layout, a
# 990 um net of one buffer to a plane's window logic read 247 fF). There the global-route estimate
# left single-drive cells on such nets and missed setup by 1.1 ns at sign-off, so both layers take
# 0.24 fF/um for repair and timing here.
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.4E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.4E-04

# REPAIR MARGIN
# Global-route parasitics come close to the extracted ones, so hold repair here keeps a smaller
# margin than the tree stage, whose margin covers the error of the placement estimate. Sign-off
# scales the nominal extraction's capacitance by 1.12 at the slow corner, and r11 still had nine
# pins 3% over the slew limit after a 20% margin, and r13 nine pins 1.2% over after 30%, all on
# nets from one channel of a macro column to another, so slew and capacitance keep 40% here.
# Setup repair here removes no buffer.
set ::env(HOLD_SLACK_MARGIN) $::env(EEU_ROUTE_HOLD_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(EEU_ROUTE_SETUP_MARGIN)
set ::env(CAP_MARGIN) $::env(EEU_ROUTE_ELECTRICAL_MARGIN)
set ::env(SLEW_MARGIN) $::env(EEU_ROUTE_ELECTRICAL_MARGIN)
set ::env(SKIP_BUFFER_REMOVAL) 1

# REPAIR PASSES
# Hold repair here follows every buffer with a detailed placement and an incremental route, and
# on r10 it went on for over 120 iterations on one scan input that it could not raise further, so
# it stops after two passes.
rename repair_timing_helper repair_timing_helper_unbounded
proc repair_timing_helper {args} {
  repair_timing_helper_unbounded -max_passes $::env(EEU_ROUTE_REPAIR_PASSES) {*}$args
}

# ANTENNA MARGIN
# Detailed routing lengthens some Metal2 runs beyond their global route. On r10 a clock leaf to a
# spare flop passed here and broke the ratio after detailed routing (254.6 against 200), where
# three router rounds of diodes did not mend it. The stage's own repair mends every net within
# 20% of the limit.
rename repair_antennas repair_antennas_at_limit
proc repair_antennas {args} {
  repair_antennas_at_limit -ratio_margin 20 {*}$args
}
