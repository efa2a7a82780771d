# After the tree: the top's registers at the partitions' mean internal arrival, then the SDC
# again with the built tree, and timing and hold repair at both corners
#
# A partition's flops and SRAMs see the clock at its pin plus the internal latency that its
# Liberty view gives (the mean of min_clock_tree_path and max_clock_tree_path). Each column's
# register tree is delayed by a chain of buffers ahead of its root, or, where the registers
# come late, the column's two clock gates are, until the two arrivals meet at the slow corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell $::env(CLOCK_DELAY_CELL)
set corner [lindex $::env(CORNERS) 0]

# mean internal clock latency of the partition, late derate applied as on any cell
proc internal_latency {path} {
  set text [read [set channel [open $path]]]
  close $channel
  set means {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\(([^)]*)\)}]
    if {![regexp $pattern $text -> values]} {
      error "clock balance: no ${kind}_clock_tree_path in $path"
    }
    set numbers [regexp -all -inline {[-0-9.]+} $values]
    lappend means [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]
  }
  expr {([lindex $means 0] + [lindex $means 1]) / 2.0}
}

# late rising arrival of a clock at a pin, in ps
proc late_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "clock balance: no $clock arrival at $pin"
  }
  return $late
}

# mean late arrival at the register clock pins behind a net, through buffers and inverters
proc register_mean {block net_name corner {clock clk}} {
  set net [$block findNet $net_name]
  set sum 0.0
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set mterm [$pin getMTerm]
      if {[$mterm getName] eq "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        set sum [expr {$sum + [late_arrival [$inst getName]/[$mterm getName] $corner $clock]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "clock balance: no register behind $net_name"
  }
  expr {$sum / $count}
}

# One buffer ahead of the given load pins (instance/pin), placed at the first of them.
proc add_delay {block cell loads name} {
  set pins {}
  foreach load $loads {
    regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name
    lappend pins [[$block findInst $inst_name] findITerm $pin_name]
  }
  set input [[lindex $pins 0] getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set first [[lindex $pins 0] getInst]
  lassign [$first getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$first getRegion] ne "NULL"} {
    [$first getRegion] addInst $buffer
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

# Takes a delay cell out again: its loads go back to its input net.
proc remove_delay {block name} {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $buffer} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

estimate_parasitics -placement
set internal [expr {1.05 * [internal_latency $::env(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib]}]
puts [format "clock balance: partition internal latency %.1f ps (mean, with the late derate)" $internal]

# Delay cells go on the early side only, until the two arrivals cross; the last one is taken
# out again if the crossing left a wider gap than before it.
set report {}
for {set column 0} {$column < 4} {incr column} {
  set gates [list u_channel_gate_$column.u_icg/CLK u_channel_gate_[expr {$column + 4}].u_icg/CLK]
  set added {}
  set previous ""
  while 1 {
    set partition [expr {([late_arrival u_channel_$column/clk $corner] + \
      [late_arrival u_channel_[expr {$column + 4}]/clk $corner]) / 2.0 + $internal}]
    set registers [register_mean $block clock_registers_$column $corner]
    set gap [expr {$partition - $registers}]
    puts [format "clock balance: column %d, %d delay cells: partitions %.1f ps, registers %.1f ps" \
      $column [llength $added] $partition $registers]
    if {$previous eq ""} {
      set side [expr {$gap > 0 ? "registers" : "gates"}]
    } elseif {($gap > 0) != ($previous > 0)} {
      if {abs($gap) > abs($previous)} {
        remove_delay $block [lindex $added end]
        set added [lrange $added 0 end-1]
        set gap $previous
      }
      break
    }
    if {abs($gap) <= $::env(CLOCK_BALANCE_TOLERANCE) || [llength $added] >= 60} break
    set name clock_delay_${side}_${column}_[llength $added]
    if {$side eq "registers"} {
      add_delay $block $delay_cell [list clock_register_root_$column/A] $name
    } else {
      add_delay $block $delay_cell $gates $name
    }
    lappend added $name
    set previous $gap
    estimate_parasitics -placement
  }
  estimate_parasitics -placement
  lappend report [format "column %d: %d delay cells before the %s, partitions later by %.1f ps" \
    $column [llength $added] $side $gap]
}
# hclk and tck trees at the engine registers' mean arrival: the shift mode clocks all three
# in phase, and their registers meet on D paths there, which hold checks still see.
set engine 0.0
for {set column 0} {$column < 4} {incr column} {
  set engine [expr {$engine + [register_mean $block clock_registers_$column $corner] / 4.0}]
}
foreach {port clock} {hclk hclk tap_tck tck} {
  set loads {}
  foreach pin [[[$block findBTerm $port] getNet] getITerms] {
    lappend loads [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  set added {}
  set previous ""
  while 1 {
    set gap [expr {$engine - [register_mean $block $port $corner $clock]}]
    if {$previous ne "" && ($gap > 0) != ($previous > 0)} {
      if {abs($gap) > abs($previous)} {
        remove_delay $block [lindex $added end]
        set added [lrange $added 0 end-1]
        set gap $previous
      }
      break
    }
    if {$gap <= $::env(CLOCK_BALANCE_TOLERANCE) || [llength $added] >= 60} break
    set name clock_delay_${clock}_[llength $added]
    add_delay $block $delay_cell $loads $name
    set loads [list $name/A]
    lappend added $name
    set previous $gap
    estimate_parasitics -placement
  }
  lappend report [format "%s: %d delay cells at the root, engine registers later by %.1f ps" \
    $clock [llength $added] $gap]
}

foreach line $report {
  puts "clock balance: $line"
}

# The trunk, the gates and the delay chains are kept as built.
foreach inst [$block getInsts] {
  if {[regexp {^(clock_trunk_|clock_tap_|clock_register_root_|clock_delay_|u_channel_gate_)} [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
detailed_placement

# timing with the built tree: port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_LAYOUT_SDC)
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
estimate_parasitics -placement
source $::env(TOP_STAGE_REPORT)
