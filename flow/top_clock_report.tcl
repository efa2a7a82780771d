# Engine clock insertion delay and skew of the routed top at one corner (CLOCK_CORNER: SS or
# FF), over the top's registers and the partitions' flops and SRAMs, these by the clock pin's
# arrival and the internal latency of the partition's view

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(TOP_CHANNEL_VIEW)/dwp_channel_[string tolower $corner].lib
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(CLOCK_REPORT) w]
foreach clock {clk hclk tck} {
  with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 1}
  puts $out $text
  with_output_to_variable text {report_clock_skew -clock $clock -include_internal_latency -digits 1}
  puts $out $text
}
with_output_to_variable text {report_clock_latency -clock clk -digits 1}
puts $out "Without the partitions' internal latency:\n$text"
close $out
puts [exec cat $::env(CLOCK_REPORT)]
