# Layout steps in the place-and-route tool's own commands, called by the flow through
# flow/tool_steps.tcl. The flow passes every design setting (layers, margins, rules) as an
# argument; README.rst says what each step does and what leaving it out costs.

# Keep the given nets (the top's clock trunk) on the given layers in global and detailed routing.
proc ::tool_step_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Wires over and into the hardened partitions: no crosstalk buffering by the router.
proc ::tool_step_partition_noise_off {} {
  set_signoff_parts -noise_cures 0
}

# Setup and hold repair on the routed database, on wires extracted with the given rules.
proc ::tool_step_routed_repair {rc_rules hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rc_rules] -hold_margin $hold_margin \
    -skip_antennas
}
