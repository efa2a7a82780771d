# Channel pins: every port on the spine (north) edge, the clock fixed at its middle, where the
# top's balanced tree ends. The spine hubs sit in the gaps between partitions, east of one
# partition and west of the next, and the partition is hardened once, so the ports gather in
# the middle half of the edge, as near to a hub on either side.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]
set middle [expr {($west + $east) / 2}]
set north [expr {[$die yMax] / double($dbu)}]

place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle $north] -force_to_die_boundary

set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getName] eq "clk"} continue
  lappend ports [$port getName]
}
set quarter [expr {($east - $west) / 4}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$west + $quarter}] [expr {$east - $quarter}]] -pin_names $ports
