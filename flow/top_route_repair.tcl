# After detailed route: timing on extracted wires at both corners, repaired where it misses

set_propagated_clock [all_clocks]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_margin $::env(TOP_HOLD_MARGIN) -skip_antennas
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(TOP_STAGE_REPORT)
