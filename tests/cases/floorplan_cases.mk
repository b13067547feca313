# ============================================================================
# floorplan_cases.mk : settings for the floorplan check's test cases
# ============================================================================

# The hand-made cases were drawn on the first outline, so they are judged
# against it rather than against the outline of flow/config.mk.
export DIE_WIDTH          = 215.136
export DIE_HEIGHT         = 134.46
export CORE_MARGIN        = 1.08
# The reference case fills 46.7% of its rows, so its target is 47%.
export UTILIZATION_TARGET = 47
export UTILIZATION_BAND   = 0.5 0.5
export TAP_REACH          = 25
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export SCAN_CHAINS        = 8
