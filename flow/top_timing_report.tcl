# Placed timing of the top at SS: ideal clocks, wires estimated from the placement, the
# partitions by their timing view

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(CHANNEL_LIB)
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(LAYOUT_REPORTS)
file mkdir $out
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack -format end > $out/setup_endpoints.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold_endpoints.txt

set summary [open $out/summary.txt w]
puts $summary "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $summary "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "worst hold slack (ideal clocks, before hold repair) [format %.1f [sta::worst_slack -min]] ps"
puts $summary "failing setup endpoints [sta::endpoint_violation_count max]"
close $summary
