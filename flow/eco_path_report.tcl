# The paths through an ECO's net at one corner (SS or FF), in a session of its own

source [file join [file dirname [info script]] load_corner.tcl]
set corner $::env(LAYOUT_CORNER)
read_corner_libraries $corner
read_db $::env(LAYOUT_IN)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set net [get_nets $::env(LAYOUT_THROUGH)]
set driver [get_pins -of_objects $net -filter "direction == output"]
if {[llength $driver] != 1} {
  error "eco path: net $::env(LAYOUT_THROUGH) has [llength $driver] drivers"
}

set out $::env(LAYOUT_REPORTS)
file mkdir $out
set summary [open $out/summary_$corner.txt w]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -through $driver -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco path: no $kind path through $::env(LAYOUT_THROUGH) at $corner"
  }
  set path [lindex $paths 0]
  report_checks -through $driver -path_delay $delay -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $out/${kind}_$corner.txt
  puts $summary [format "%s %s through %s: %+.1f ps, from %s to %s" $corner $kind $::env(LAYOUT_THROUGH) \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $summary
