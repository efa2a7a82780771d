# Global route of the placed top, for the congestion of the spine: M2 to M7 for signals

read_db $::env(LAYOUT_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.3

set out $::env(LAYOUT_REPORTS)
file mkdir $out
with_output_to_variable routing {
  global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
}
puts $routing
write_guides $out/route.guide

set summary [open $out/summary.txt w]
foreach line [split $routing \n] {
  if {[regexp {^(M[0-9]|Layer|Total|-{10})|GRT-(9010|9011|0018|0014)} $line]} {
    puts $summary $line
  }
}
close $summary
