# One view of a routed level for chip integration: the abstract LEF or one corner's timing model

source [file join [file dirname [info script]] load_corner.tcl]
set view $::env(LAYOUT_VIEW)

if {[file extension $view] eq ".lef"} {
  read_db $::env(LAYOUT_IN)
  write_abstract_lef -bloat_occupied_layers $view
} elseif {[regexp {_(ss|tt|ff)\.lib$} $view -> corner]} {
  # This session loads the one corner, the partitions' view of it included: with several, a
  # model takes some of the slow corner's values and can hide hold misses in the chip.
  read_corner_libraries [string toupper $corner]
  if {[info exists ::env(HANDOFF_PARTITION_LIB)]} {
    read_liberty [format $::env(HANDOFF_PARTITION_LIB) $corner]
  }
  read_db $::env(LAYOUT_IN)
  read_spef $::env(LAYOUT_SPEF)
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]

  # The model would carry the clock's source latency into every arc.
  set_clock_latency -source 0 [all_clocks]
  set name [[ord::get_db_block] getName]
  write_timing_model -library_name ${name}_$corner -cell_name $name $view
} else {
  error "handoff view: $view is neither a LEF nor the Liberty of a corner"
}
