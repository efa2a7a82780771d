# Estimated power of one channel's standard cells at TT, for the early IR run of the top
#
# No workload has run on the layout yet, so every net toggles at TOP_ACTIVITY per engine
# cycle. The SRAMs are left out here; the IR run adds their stated power.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(CHANNEL_DB)
read_sdc $::env(CHANNEL_VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set_power_activity -global -activity $::env(TOP_ACTIVITY)
set_power_activity -input -activity $::env(TOP_ACTIVITY)
with_output_to_variable report {report_power}
puts $report

set cells 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
    error "channel power: no $group line in the power report"
  }
  set cells [expr {$cells + $watts}]
}
set out [open $::env(CHANNEL_POWER_FILE) w]
puts $out [format "%.6f" $cells]
close $out
puts [format "channel cells: %.2f mW at an activity of %s" [expr {$cells * 1e3}] $::env(TOP_ACTIVITY)]
