# Constraint check on a placed database: every name in the SDC matches something, and every
# endpoint is constrained. Fails on the first fault.

source [file join [file dirname [info script]] load_slow.tcl]

# Each pattern of a query must find an object on its own, not only the query as a whole.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::loose_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {"-of_objects" ni $options && "-quiet" ni $options} {
      foreach pattern $patterns {
        if {![llength [uplevel 1 [list ::loose_QUERY {*}$options $pattern]]]} {
          error "constraint check: QUERY $pattern matches nothing"
        }
      }
    }
    uplevel 1 [list ::loose_QUERY {*}$args]
  }]
}
read_sdc $::env(LAYOUT_SDC)

# missing delays, unclocked registers, unconstrained endpoints, loops
source [file join [file dirname [info script]] unclocked_check.tcl]
with_output_to_variable gaps {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
  -loops -generated_clocks}
set unclocked [::unclocked_gaps]
set unconstrained [::unconstrained_gaps]
if {[string trim $gaps] ne "" || [llength $unclocked] || [llength $unconstrained]} {
  puts $gaps
  puts [join $unclocked \n]
  puts [join $unconstrained \n]
  error "constraint check: $::env(LAYOUT_SDC) leaves gaps"
}
source [file join [file dirname [info script]] timed_input_check.tcl]
puts "constraint check: $::tied_clock_pins register clock pins tied low (spare flops) left out"
puts "constraint check: $::held_clock_pins clock pins and $::held_endpoints endpoints behind them held constant by the mode left out"
puts "constraint check: $::env(LAYOUT_SDC) names only what exists and constrains every endpoint"
