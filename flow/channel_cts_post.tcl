# After the clock tree

set block [ord::get_db_block]

# Leaf nets below a clock net: nets that drive anything but tree cells, with the count of
# inversions above them.
proc ::clock_leaf_nets {net inverted} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|CKINV|INV)} $master]} {
      incr sinks
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[::clock_leaf_nets [$output getNet] \
          [expr {$inverted ^ [string match *INV* $master]}]]
      }
    }
  }
  if {$sinks} {
    lappend leaves [list $net $inverted]
  }
  return $leaves
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each SRAM clock pin has a gate of its own, which the tree builder saw without a sink. Behind
# it the pin gets a chain of the same buffer cells as the register path to the nearest upright
# leaf buffer (first buffer, branch buffer, leaf buffer), the leaf one 2 um out from the macro
# edge that carries the pin, so that it stands at register depth. Delay cells ahead of the chain
# then bring its arrival to CLOCK_SRAM_LEAD before the registers' mean at the slow corner.
# Single loads make the chain faster than the register path it copies, and the lead gives back
# the hold that the 5% derate takes on the two paths below the root, which are the only part
# an SRAM pin's clock now shares with the registers that drive its inputs.
proc ::net_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# buffer masters from the gate down to a leaf buffer
proc ::register_chain {leaf_buffer} {
  set chain [list [[$leaf_buffer getMaster] getName]]
  set inst $leaf_buffer
  while 1 {
    set driver [::net_driver [::net_input $inst]]
    if {$driver eq "NULL"} {
      error "clock tree: no driver above [$inst getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $chain
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "clock tree: [$inst getName] ($master) between a gate and a leaf"
    }
    set chain [linsert $chain 0 $master]
  }
}

# odb terminal of an instance/pin name
proc ::db_iterm {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  [[ord::get_db_block] findInst $inst_name] findITerm $pin_name
}

# a buffer out again: its loads go back to its input net
proc ::remove_clock_buffer {block name} {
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

# mean of the early and late arrival of the rising clock at a pin, in ps
proc ::pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no clk arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

set dbu [$block getDbUnitsPerMicron]

# Each SRAM gate's clock pin joins the net that clocks the nearest register gate.
set register_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend register_gates $inst
  }
}
foreach record $::sram_gate_clocks {
  lassign $record gate_name root_net
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach other $register_gates {
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  set source [[lindex $best 1] findITerm CLK]
  [$gate findITerm CLK] connect [$source getNet]
  puts [format "clock tree: %s clocked beside %s" $gate_name [[lindex $best 1] getName]]
}

set register_leaves {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend register_leaves {*}[::clock_leaf_nets $gated 0]
    }
  }
}

set sram_chains {}
foreach record $::sram_clock_pins {
  lassign $record inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best ""
  foreach leaf $register_leaves {
    lassign $leaf net inverted
    if {$inverted} continue
    set driver [::net_driver $net]
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$driver getInst]]
    }
  }
  if {$best eq ""} {
    error "clock tree: no upright register leaf for $inst_name/$pin_name"
  }
  set chain [::register_chain [lindex $best 1]]

  set gate_net [$block findNet $net_name]
  set gate [[::net_driver $gate_net] getInst]
  lassign [[::net_driver $gate_net] getAvgXY] found gate_x gate_y
  $iterm connect $gate_net

  # The leaf buffer stands 2 um out from the macro edge that carries the pin, the others
  # evenly between it and the gate.
  set box [$inst getBBox]
  set gaps [list [expr {$pin_x - [$box xMin]}] {-1 0} [expr {[$box xMax] - $pin_x}] {1 0} \
                 [expr {$pin_y - [$box yMin]}] {0 -1} [expr {[$box yMax] - $pin_y}] {0 1}]
  lassign [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] step_x step_y
  set leaf_x [expr {$pin_x / double($dbu) + 2 * $step_x}]
  set leaf_y [expr {$pin_y / double($dbu) + 2 * $step_y}]
  set levels [llength $chain]
  set load $inst_name/$pin_name
  set buffers {}
  for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    set share [expr {double($level + 1) / $levels}]
    set x [expr {$gate_x / double($dbu) + $share * ($leaf_x - $gate_x / double($dbu))}]
    set y [expr {$gate_y / double($dbu) + $share * ($leaf_y - $gate_y / double($dbu))}]
    insert_buffer -buffer_cell [lindex $chain $level] -load_pins [get_pins $load] -location [list $x $y] \
      -buffer_name sram_clock_buffer -net_name sram_clock
    set load [[[::net_driver [[::db_iterm $load] getNet]] getInst] getName]/A
    set buffers [linsert $buffers 0 [lindex [split $load /] 0]]
  }
  lappend sram_chains [list $inst_name $pin_name [$gate getName] $buffers]
  puts [format "clock tree: %s/%s chain %s" $inst_name $pin_name [join $buffers " "]]
  puts [format "clock tree: %s/%s behind %s through %s" $inst_name $pin_name [$gate getName] [join $chain " "]]
}

# delay cells ahead of each chain until the pin crosses the registers' mean arrival; the last
# one is taken out again if the crossing left a wider gap than before it
set corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(CHANNEL_FLOW_DIR)/clock_report.tcl
set target [expr {[mean_clock_arrival clk $corner] - $::env(CLOCK_SRAM_LEAD)}]
foreach record $sram_chains {
  lassign $record inst_name pin_name gate_name buffers

  # A chain that comes late loses buffers from the gate end while that brings it nearer its aim.
  # Where a long wire from the gate makes the shorter chain later still, the buffer goes back.
  set gap [expr {$target - [::pin_arrival $inst_name/$pin_name $corner]}]
  while {$gap < -$::env(CLOCK_BALANCE_TOLERANCE) && [llength $buffers] > 1} {
    set first [$block findInst [lindex $buffers 0]]
    set master [[$first getMaster] getName]
    lassign [$first getLocation] x y
    ::remove_clock_buffer $block [lindex $buffers 0]
    estimate_parasitics -placement
    set shorter [expr {$target - [::pin_arrival $inst_name/$pin_name $corner]}]
    if {abs($shorter) >= abs($gap)} {
      insert_buffer -buffer_cell $master -load_pins [get_pins [lindex $buffers 1]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
      set restored [[::net_driver [[::db_iterm [lindex $buffers 1]/A] getNet]] getInst]
      set buffers [lreplace $buffers 0 0 [$restored getName]]
      estimate_parasitics -placement
      set gap [expr {$target - [::pin_arrival $inst_name/$pin_name $corner]}]
      break
    }
    puts [format "clock tree: %s/%s one chain buffer fewer, %.1f ps from its aim instead of %.1f" \
      $inst_name $pin_name [expr {-$shorter}] [expr {-$gap}]]
    set buffers [lrange $buffers 1 end]
    set gap $shorter
  }

  set first_input [lindex $buffers 0]/A
  set added {}
  set previous ""
  while 1 {
    set gap [expr {$target - [::pin_arrival $inst_name/$pin_name $corner]}]
    if {$previous ne "" && ($gap > 0) != ($previous > 0)} {
      if {abs($gap) > abs($previous)} {
        ::remove_clock_buffer $block [lindex $added end]
        set added [lrange $added 0 end-1]
        set gap $previous
        estimate_parasitics -placement
      }
      break
    }
    if {$gap <= $::env(CLOCK_BALANCE_TOLERANCE) || [llength $added] >= 8} break
    lassign [[$block findInst [lindex [split $first_input /] 0]] getLocation] x y
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $first_input] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    set buffer [[::net_driver [[::db_iterm $first_input] getNet]] getInst]
    lappend added [$buffer getName]
    set first_input [$buffer getName]/A
    set previous $gap
    estimate_parasitics -placement
  }
  puts [format "clock tree: %s/%s %d delay cells, %.1f ps from its aim of %.1f ps" \
    $inst_name $pin_name [llength $added] [expr {-$gap}] $target]
}

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(CHANNEL_FLOW_DIR)/clock_report.tcl
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree_built.txt $::env(CORNERS)

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree_repaired.txt $::env(CORNERS)
