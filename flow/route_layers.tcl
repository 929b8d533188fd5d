# LAYER ADJUSTMENTS
# Most of the Metal2 and Metal3 tracks are left to the detailed router for pin access, which is
# where its run time goes. They are set here and not in the floorplan, because the placer reads
# the floorplan's adjustment and would inflate the cells by as much.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# REPAIR MARGIN
# Global-route parasitics come close to the extracted ones, so hold repair here keeps a smaller
# margin than the tree stage, whose margin covers the error of the placement estimate.
set ::env(HOLD_SLACK_MARGIN) $::env(EEU_ROUTE_HOLD_MARGIN)

# REPAIR PASSES
# Hold repair here follows every buffer with a detailed placement and an incremental route, and
# on r10 it went on for over 120 iterations on one scan input that it could not raise further, so
# it stops after two passes.
rename repair_timing_helper repair_timing_helper_unbounded
proc repair_timing_helper {args} {
  repair_timing_helper_unbounded -max_passes $::env(EEU_ROUTE_REPAIR_PASSES) {*}$args
}
