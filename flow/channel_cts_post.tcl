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

# Each SRAM clock pin gets a leaf buffer of its own, of the same cell as the register leaf
# buffer nearest to the pin and driven from the same branch net, so that it stands at the
# depth of the registers under its own gate. Hung straight on a leaf net, a bank's 25 fF pin
# and its wire (up to 55 um from a leaf of the cache gate) made it 45 to 100 ps late.
set dbu [$block getDbUnitsPerMicron]
foreach record $::sram_clock_pins {
  lassign $record inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best ""
  foreach leaf [::clock_leaf_nets [$block findNet $net_name] 0] {
    lassign $leaf net inverted
    if {$inverted} continue
    set driver [::net_driver $net]
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    error "clock tree: no upright leaf under $net_name for $inst_name/$pin_name"
  }
  set leaf_buffer [[lindex $best 1] getInst]
  set branch ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set branch [$input getNet]
    }
  }
  $iterm connect $branch

  # The new buffer stands 2 um out from the macro edge that carries the pin.
  set box [$inst getBBox]
  set gaps [list [expr {$pin_x - [$box xMin]}] {-1 0} [expr {[$box xMax] - $pin_x}] {1 0} \
                 [expr {$pin_y - [$box yMin]}] {0 -1} [expr {[$box yMax] - $pin_y}] {0 1}]
  lassign [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] step_x step_y
  set location [list [expr {$pin_x / double($dbu) + 2 * $step_x}] [expr {$pin_y / double($dbu) + 2 * $step_y}]]
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pin \
        -location $location -buffer_name sram_clock_buffer -net_name sram_clock
    }
  }
  puts [format "clock tree: %s/%s from %s through a %s at %.1f %.1f" $inst_name $pin_name \
    [$branch getName] [[$leaf_buffer getMaster] getName] {*}$location]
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
