# Constraint check of the top: every name in the SDC matches something, and every endpoint
# is constrained. Reads a placed database (LAYOUT_IN) or a netlist (LAYOUT_NETLIST).

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(CHANNEL_LIB)
if {[info exists ::env(LAYOUT_IN)]} {
  read_db $::env(LAYOUT_IN)
} else {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design dwp_top
}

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

# Scan inputs stay open until the chains are stitched; those endpoints are counted, not failed.
source [file join [file dirname [info script]] unclocked_check.tcl]
with_output_to_variable gaps {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
set unclocked [::unclocked_gaps]
with_output_to_variable endpoints {check_setup -verbose -unconstrained_endpoints}
set open_scan 0
set unconstrained {}
foreach line [split $endpoints \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set inst [[ord::get_db_block] findInst [string range $name 0 end-3]]
  if {[string match */SI $name] && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_scan
  } else {
    lappend unconstrained $name
  }
}
# The timer's own messages (such as the tied scan inputs of the partitions) are shown, not judged.
set findings {}
foreach line [split $gaps \n] {
  if {[string match {\[*} [string trim $line]]} {
    puts $line
  } elseif {[string trim $line] ne ""} {
    lappend findings $line
  }
}
if {[llength $findings] || [llength $unconstrained] || [llength $unclocked]} {
  puts [join $findings \n]
  puts "unconstrained endpoints: [join $unconstrained {, }]"
  puts "unclocked register pins: [join $unclocked {, }]"
  error "constraint check: $::env(LAYOUT_SDC) leaves gaps"
}
source [file join [file dirname [info script]] timed_input_check.tcl]
puts "constraint check: $::tied_clock_pins register clock pins tied low (spare flops) left out"
puts "constraint check: $::env(LAYOUT_SDC) names only what exists and constrains every endpoint ($open_scan unstitched scan inputs left out)"
