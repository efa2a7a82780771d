# Clock tree and slack report, one section a corner

# The mean arrival comes from the helper that the constraints use for the port budgets.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc report_clock_tree {file corners} {
  set ::clock_tree_built 1
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
    }
  }

  set out [open $file w]
  foreach corner $corners {
    puts $out "== corner $corner"
    puts $out [format "worst setup slack %.1f, worst hold slack %.1f" \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    puts $out [format "mean register clock arrival %.1f" [mean_clock_arrival clk $corner]]
    foreach command [list "report_clock_latency -corner $corner" "report_clock_skew -corner $corner" \
                       "report_clock_skew -hold -corner $corner"] {
      with_output_to_variable text $command
      puts $out $text
    }
    foreach pin $macro_pins {
      with_output_to_variable text [list report_arrival -scene $corner $pin]
      puts $out "[get_full_name $pin]: [join [lrange [split [string trim $text] \n] 0 2] { | }]"
    }
  }
  close $out

  set report [open $file]
  puts [read $report]
  close $report
}
