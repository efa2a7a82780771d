# Early static IR drop of the placed top at TT, with estimated power
#
# The bumps stand on a 50 um pitch over the die, VDD and VSS alternating, each a 16 um pad
# whose source points are the M9 strap nodes under it. Each partition draws the stated power
# of its SRAMs (2.5 mW for each 256x64, 0.8 mW for the 32x46) and 1.25 times the estimate of
# its cells; the top's own cells are estimated at 1.25 times the same activity.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(CHANNEL_LIB)
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
estimate_parasitics -placement

set activity [expr {1.25 * $::env(TOP_ACTIVITY)}]
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# partitions
set channel_cells [string trim [exec cat $::env(CHANNEL_POWER_FILE)]]
set channel_power [expr {1.25 * $channel_cells + 9 * 2.5e-3 + 0.8e-3}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dwp_channel"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $channel_power
  }
}
puts [format "each partition draws %.2f mW" [expr {$channel_power * 1e3}]]

# bumps: a checkerboard centred on the die, VDD where column and row add up to an even number
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set pad 16.0
set x0 [expr {($width - (floor($width / $pitch) - 1) * $pitch) / 2.0}]
set y0 [expr {($height - (floor($height / $pitch) - 1) * $pitch) / 2.0}]
set out $::env(LAYOUT_REPORTS)
file mkdir $out
set vdd [open $out/vdd.src w]
set vss [open $out/vss.src w]
set count {0 0}
for {set i 0} {$x0 + $i * $pitch < $width - $pitch / 4} {incr i} {
  for {set j 0} {$y0 + $j * $pitch < $height - $pitch / 4} {incr j} {
    set x [expr {$x0 + $i * $pitch}]
    set y [expr {$y0 + $j * $pitch}]
    if {($i + $j) % 2 == 0} {
      puts $vdd [format "%.3f, %.3f, %.1f, 0.7" $x $y $pad]
      lset count 0 [expr {[lindex $count 0] + 1}]
    } else {
      puts $vss [format "%.3f, %.3f, %.1f, 0.0" $x $y $pad]
      lset count 1 [expr {[lindex $count 1] + 1}]
    }
  }
}
close $vdd
close $vss
puts "bumps: [lindex $count 0] VDD and [lindex $count 1] VSS"

with_output_to_variable report {report_power}
puts $report
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/[string tolower $net].src \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
