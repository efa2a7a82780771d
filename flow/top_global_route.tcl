# Global route settings of the top: signals on M2 to M7, the clock trunk on M6 and M7
#
# The trunk nets keep their non-default rule from the clock tree step; their layers are given
# again here because the routers take them from this session.

source [file join [file dirname [info script]] tool_steps.tcl]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)

set trunk {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk [$net getName]
  }
}
if {![llength $trunk]} {
  error "global route: no net carries the clock trunk's rule"
}
tool_step net_layers M6-M7 $trunk
puts "global route: [llength $trunk] trunk nets on M6-M7, layer adjustment $::env(TOP_LAYER_ADJUSTMENT)"
