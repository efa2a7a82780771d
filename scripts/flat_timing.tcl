# Flat timing across the hierarchy in one mode and corner, with the engine clock's insertion
# delay and skew at every register and SRAM clock pin of every level
#
# Environment: FLAT_TOP, FLAT_NETLISTS (the top's and each block's), FLAT_LIBERTY, FLAT_MODE,
# FLAT_CORNER, FLAT_SDC, FLAT_TOP_SPEF, FLAT_BLOCK_SPEFS (INSTANCE=SPEF for each block copy),
# FLAT_TYPICAL_CELLS, FLAT_CLOCK, SKEW_LIMIT_PS, FLAT_REPORTS, and LATENCY_LIMIT_PS at the corner
# that has the insertion limit. FLAT_LEFS, where given, are read first. FLAT_CLOCKS=ideal times a
# layout without a clock tree; such a run judges no clock and never passes.

proc fail_to_run {message} {
  set run [lmap name {FLAT_MODE FLAT_CORNER} {expr {[info exists ::env($name)] ? $::env($name) : "?"}}]
  puts "flat timing [join $run { }]: FAIL cannot run: $message"
  exit 1
}

foreach name {FLAT_TOP FLAT_NETLISTS FLAT_LIBERTY FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_TOP_SPEF
              FLAT_BLOCK_SPEFS FLAT_CLOCK SKEW_LIMIT_PS FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
}
set block_spefs {}
foreach item $::env(FLAT_BLOCK_SPEFS) {
  if {![regexp {^([^=]+)=(.+)$} $item -> instance spef]} {
    fail_to_run "unreadable block parasitics $item"
  }
  lappend block_spefs $instance $spef
}
foreach path [concat $::env(FLAT_NETLISTS) $::env(FLAT_LIBERTY) $::env(FLAT_SDC) $::env(FLAT_TOP_SPEF) \
                [dict values $block_spefs]] {
  if {![file readable $path]} {
    fail_to_run "no file $path"
  }
}
set run "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# netlists of every level, linked at the top
if {[catch {
  if {[info exists ::env(FLAT_LEFS)] && [llength [info commands read_lef]]} {
    foreach lef $::env(FLAT_LEFS) {
      read_lef $lef
    }
  }
  foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  # A block copy's parasitics are read by its instance path, so the hierarchy is kept where the
  # timer would otherwise flatten it.
  if {[catch {link_design -hier $::env(FLAT_TOP)}]} {
    link_design $::env(FLAT_TOP)
  }
} message]} {
  fail_to_run $message
}

# Parasitics: the top's own nets, then each copy of a block from that block's file.
if {[catch {
  read_spef $::env(FLAT_TOP_SPEF)
  dict for {instance spef} $block_spefs {
    read_spef -path $instance $spef
  }
} message]} {
  fail_to_run $message
}
# Every net with a load must have parasitics. Tie cells drive nothing that is timed. The
# report may list a driver's pins under it, indented further.
set annotation $reports/annotation_$::env(FLAT_CORNER).txt
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated {}
set listed 0
foreach line [split [read [open $annotation]] "\n"] {
  if {[regexp {^Found \d+} $line]} {
    incr listed
    continue
  }
  set driver [string trim $line]
  if {$driver eq "" || [string match "  *" $line]} continue
  set object [get_ports -quiet $driver]
  if {[llength $object] == 0} {
    set object [get_pins -quiet $driver]
    if {[llength $object] == 0} {
      fail_to_run "unreadable line in $annotation: $line"
    }
    if {[string match "TIE*" [get_property [get_cells -of_objects $object] ref_name]]} continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
               [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] == 0} continue
  lappend unannotated $driver
}
if {$listed == 0} {
  fail_to_run "no annotation count in $annotation"
}

# the mode's constraints, on the built clock tree unless the clocks are ideal
set ideal [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail_to_run $message
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# The SRAMs have a typical view only, so they get twice the cells' derate, as in the block's
# own constraints, which the top's leave out.
foreach cell $::env(FLAT_TYPICAL_CELLS) {
  set lib_cells [get_lib_cells -quiet */$cell]
  if {[llength $lib_cells] == 0} {
    fail_to_run "no library cell $cell"
  }
  set_timing_derate -early 0.90 -cell_delay $lib_cells
  set_timing_derate -late 1.10 -cell_delay $lib_cells
}

# setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_failures [sta::endpoint_violation_count max]
set hold_failures [sta::endpoint_violation_count min]
set name "$::env(FLAT_MODE)_$::env(FLAT_CORNER)"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/${name}_hold.txt

# Insertion delay of the clock's rising edge, late derate included, at every register clock
# pin and every SRAM clock pin. A register file's write clock has no check of its own in the
# SRAM's view, so the SRAM pins are added by their cells. Skew is the spread of those arrivals.
# The registers are taken from the cells, not from the clock's reach, so that a register behind
# a cut clock path is still judged.
set clock [get_clocks -quiet $::env(FLAT_CLOCK)]
if {[llength $clock] == 0} {
  fail_to_run "no clock $::env(FLAT_CLOCK) in $::env(FLAT_SDC)"
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macros 0
foreach cell $::env(FLAT_TYPICAL_CELLS) {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $cell" *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
      dict set sinks [get_full_name $pin] $pin
      incr macros
    }
  }
}
if {$macros == 0 && [llength $::env(FLAT_TYPICAL_CELLS)]} {
  fail_to_run "no clock pin of $::env(FLAT_TYPICAL_CELLS) in the design"
}

set earliest ""
set latest ""
set unclocked {}
set stopped {}
set other_clocks {}
set arrivals [open $reports/${name}_clock_arrivals.txt w]
dict for {pin_name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [llength $pin_clocks] == 0} {
    # A clock pin that the mode's case analysis holds constant, as behind a gate whose enables
    # are tied off in the mode, gets no clock on purpose.
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend stopped $pin_name
    } else {
      lappend unclocked $pin_name
    }
    continue
  }
  # The TAP and bus registers run on their own clocks and are outside this clock's figures.
  if {[get_name $clock] ni $pin_clocks} {
    dict incr other_clocks [join [lsort $pin_clocks] +]
    continue
  }
  puts $arrivals "[format %.1f $arrival] $pin_name"
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $pin_name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $pin_name]
  }
}
close $arrivals
if {$earliest eq ""} {
  fail_to_run "no clock arrival at any of [dict size $sinks] clock pins"
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# judgement
set faults {}
if {$setup < 0} {
  lappend faults [format "setup misses by %.1f ps at %d endpoints" [expr {-$setup}] $setup_failures]
}
if {$hold < 0} {
  lappend faults [format "hold misses by %.1f ps at %d endpoints" [expr {-$hold}] $hold_failures]
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] loaded nets have no parasitics, such as the one from [lindex $unannotated 0]"
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] clock pins get no clock, such as [lindex $unclocked 0]"
}
if {!$ideal && $skew > $::env(SKEW_LIMIT_PS)} {
  lappend faults [format "skew %.1f ps, over %s ps (earliest %s, latest %s)" $skew $::env(SKEW_LIMIT_PS) \
    [lindex $earliest 1] [lindex $latest 1]]
}
if {!$ideal && [info exists ::env(LATENCY_LIMIT_PS)] && $::env(LATENCY_LIMIT_PS) ne ""} {
  if {[lindex $latest 0] > $::env(LATENCY_LIMIT_PS)} {
    lappend faults [format "insertion delay %.1f ps at %s, over %s ps" [lindex $latest 0] [lindex $latest 1] \
      $::env(LATENCY_LIMIT_PS)]
  }
}
foreach fault $faults {
  puts "flat timing $run: $fault"
}
if {[llength $stopped]} {
  puts "flat timing $run: [llength $stopped] clock pins held constant in this mode and not judged, such as [lindex $stopped 0]"
}
set others [tcl::mathop::+ 0 {*}[dict values $other_clocks]]
if {$others} {
  set counts [lmap {pin_clocks count} $other_clocks {string cat "$count on $pin_clocks"}]
  puts "flat timing $run: $others clock pins of other clocks not judged ([join $counts {, }])"
}
if {$ideal} {
  puts [format "flat timing %s: INCOMPLETE setup %.1f ps, hold %.1f ps with ideal clocks, insertion delay and skew not judged" \
    $run $setup $hold]
  exit 1
}
puts [format "flat timing %s: %s setup %.1f ps, hold %.1f ps, %s insertion %.1f to %.1f ps, skew %.1f ps over %d clock pins (%d SRAM, %d held constant)" \
  $run [expr {[llength $faults] ? "FAIL" : "PASS"}] $setup $hold $::env(FLAT_CLOCK) [lindex $earliest 0] \
  [lindex $latest 0] $skew [expr {[dict size $sinks] - [llength $stopped] - $others}] $macros \
  [llength $stopped]]
exit [expr {[llength $faults] ? 1 : 0}]
