# Parasitics of a routed level at one corner, from that corner's extraction rules

read_db $::env(LAYOUT_IN)
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
