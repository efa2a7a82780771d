# Top pins: AXI on the west edge and AHB, TAP and test on the east edge, all within the
# spine's height; clk and rst_n at the middle of the north edge, above the channel between
# partitions 5 and 6, where the clock trunk runs down to the spine.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# spine: between the partition rows, less a small inset
set halo [expr {round($::env(SPINE_PIN_INSET) * $dbu)}]
set spine_ly [$die yMin]
set spine_uy [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwp_channel"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_ly [expr {max($spine_ly, [$box yMax] + $halo)}]
  } else {
    set spine_uy [expr {min($spine_uy, [$box yMin] - $halo)}]
  }
}
set spine [format "%.3f-%.3f" [expr {$spine_ly / double($dbu)}] [expr {$spine_uy / double($dbu)}]]

set west {}
set east {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[string match axi_* $name]} {
    lappend west $name
  } elseif {$name ni {clk rst_n}} {
    lappend east $name
  }
}
set_io_pin_constraint -region left:$spine -pin_names $west
set_io_pin_constraint -region right:$spine -pin_names $east

set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set north [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name clk -layer M7 -location [list $middle $north] -force_to_die_boundary
place_pin -pin_name rst_n -layer M7 -location [list [expr {$middle + 1.0}] $north] -force_to_die_boundary
puts "pins: [llength $west] on the west edge and [llength $east] on the east edge within y $spine um"
