# Bad flow settings for the floorplan check: routes to M7, one scan chain asked for
export CORE_AREA = 1.08 1.08 28.92 28.92
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 1
