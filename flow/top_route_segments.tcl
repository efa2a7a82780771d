# A global route's segments and DEF, for the congestion map

read_db $::env(LAYOUT_IN)
write_def $::env(LAYOUT_DEF)
write_global_route_segments $::env(LAYOUT_SEGMENTS)
