# Unclocked register pins, less those tied to a constant
#
# A spare flop's clock pin sits on its cluster's tie-low net until a fix uses the flop, so the
# timer lists it as unclocked. An SRAM's clock pin is held low in the capture mode, where
# test_mode closes its gate. Such pins are counted and left out; any other unclocked pin, or a
# line that names no pin, is returned as a gap.

proc ::unclocked_gaps {} {
  set block [ord::get_db_block]
  with_output_to_variable report {check_setup -verbose -no_clock}
  set ::tied_clock_pins 0
  set ::held_clock_pins 0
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
    } elseif {[::held_constant $name]} {
      incr ::held_clock_pins
    } else {
      lappend gaps $line
    }
  }
  return $gaps
}

# A pin whose value the constraints' case analysis fixes.
proc ::held_constant {name} {
  set pin [get_pins -quiet $name]
  expr {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}}
}

# Unconstrained endpoints, less the inputs of registers and macros whose every clock pin the
# constraints hold constant, which no clock edge reaches.
proc ::unconstrained_gaps {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  set ::held_endpoints 0
  set gaps {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $name]} {
      continue
    }
    set clocks [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins -quiet $name]] -filter "is_clock"]
    set held [llength $clocks]
    foreach clock $clocks {
      if {[sta::pin_sim_logic_value $clock] ni {0 1}} {
        set held 0
      }
    }
    if {$held} {
      incr ::held_endpoints
    } else {
      lappend gaps $line
    }
  }
  return $gaps
}
