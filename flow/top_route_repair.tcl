# After detailed route: timing on extracted wires at both corners, repaired where it misses

source [file join [file dirname [info script]] tool_steps.tcl]

set_propagated_clock [all_clocks]
tool_step routed_repair $::env(RCX_RULES) $::env(TOP_HOLD_MARGIN)
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(TOP_STAGE_REPORT)
