# Bad layout for the pin edge check: bank 3 moved so that a strap's via meets its pin edge
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank[^0-9]*3} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1990}] $y
    break
  }
}
source flow/channel_pdn_check.tcl
