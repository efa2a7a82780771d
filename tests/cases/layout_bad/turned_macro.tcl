# Bad layout for the macro check: the mesh buffer turned on its side, as the first plan had it
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match -nocase *mesh* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}
source flow/macro_check.tcl
