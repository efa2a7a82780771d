# Channel grid checks: the supply check, then supply vias clear of the macros' pin edges

source [file join [file dirname [info script]] supply_check.tcl]

# Signal wires end on M4 pins at a macro's edge. A supply via on M4 nearer than this to that
# edge breaks M4 spacing to them.
set clearance 0.3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$pin getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "pin edge check: [$inst getName] has no signal pins"
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set edge [expr {$sum / $count < $middle ? [$box xMin] : [$box xMax]}]
  lappend edges [list [$inst getName] $edge [$box yMin] [$box yMax]]
}

set near {}
set vias 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      incr vias
      foreach entry $edges {
        lassign $entry macro edge low high
        if {[$shape yMax] < $low || [$shape yMin] > $high} continue
        set distance [expr {max([$shape xMin] - $edge, $edge - [$shape xMax]) / double($dbu)}]
        if {$distance < $clearance} {
          lappend near [format "%s %.3f um from %s at (%.3f %.3f)" $name $distance $macro [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
        }
      }
    }
  }
}

if {$vias == 0} {
  error "pin edge check: no M4 supply vias found"
}
if {[llength $near]} {
  error "pin edge check: [llength $near] M4 supply vias within $clearance um of a macro's pin edge, such as [lrange $near 0 3]"
}
puts "pin edge check: $vias M4 supply vias, none within $clearance um of a macro's pin edge"
