# Final timing at SS and FF, and the figures of the layout

set flow_dir [file dirname [info script]]
source $flow_dir/load_corner.tcl
source $flow_dir/clock_report.tcl
set corners {slow fast}
define_corners {*}$corners
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $::env(LAYOUT_IN)

# The port budgets are read from the built tree, so the wires come first, and again after
# the loads of the constraints.
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set out $::env(LAYOUT_REPORTS)
file mkdir $out
report_clock_tree $out/clock_tree.txt $corners
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 100 -format end > $out/setup_$corner.txt
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $out/setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 100 -format end > $out/hold_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 >> $out/hold_$corner.txt
}

# Cells and utilization as the layout check counts them: fill and decap left out of the
# cells, taps and macros counted into the use of the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $out/summary.txt w]
foreach corner $corners {
  puts $summary [format "%-5s worst setup slack %7.1f ps, TNS %8.1f ps; worst hold slack %7.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts $summary [format "cells %d (no fill, decap or tap), %.1f um2; SLVT %.1f%%" $cells $cell_area \
  [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization %.1f%% of a %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area $cell_area $tap_area $macro_area]
close $summary
