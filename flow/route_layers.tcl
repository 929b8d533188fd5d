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
