# One view of the routed channel for the top: the abstract LEF or one corner's timing model

source [file join [file dirname [info script]] load_corner.tcl]
set view $::env(LAYOUT_VIEW)

if {[file extension $view] eq ".lef"} {
  read_db $::env(LAYOUT_IN)
  write_abstract_lef -bloat_occupied_layers $view
} elseif {[regexp {_(ss|tt|ff)\.lib$} $view -> corner]} {
  # This session loads the one corner: with several, every model would take the slow
  # clock-to-output and hide hold at the top.
  read_corner_libraries [string toupper $corner]
  read_db $::env(LAYOUT_IN)
  read_spef $::env(LAYOUT_SPEF)
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]

  # The model would carry the clock's source latency into every arc.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name dwp_channel_$corner -cell_name dwp_channel $view
} else {
  error "channel view: $view is neither a LEF nor the Liberty of a corner"
}
