# ==============================================================================
# config.mk  Flow settings of the bad floorplan case
# ==============================================================================

export MACRO_ROWS_HALO_X  = 1.08
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M9
