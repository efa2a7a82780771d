# Macro legality: placed and held, upright, inside the core, on the grid, apart

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]

set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not held in place ([$inst getPlacementStatus])"
  }
  # A FinFET macro may be mirrored, never rotated.
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $step || $y % $step} {
    lappend faults "$name is off the manufacturing grid"
  }
}

foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend faults "[$a getName] overlaps [$b getName]"
    }
  }
}

if {[llength $faults]} {
  error "macro check: [join $faults {; }]"
}
puts "macro check: [llength $macros] macros placed, upright and apart"
