# Unclocked register pins, less those tied to a constant
#
# A spare flop's clock pin sits on its cluster's tie-low net until a fix uses the flop, so the
# timer lists it as unclocked. Such a pin is counted and left out; any other unclocked pin, or a
# line that names no pin, is returned as a gap.

proc ::unclocked_gaps {} {
  set block [ord::get_db_block]
  with_output_to_variable report {check_setup -verbose -no_clock}
  set ::tied_clock_pins 0
  set gaps {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $name]} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set tied 0
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
    }
    if {$tied} {
      incr ::tied_clock_pins
    } else {
      lappend gaps $line
    }
  }
  return $gaps
}
