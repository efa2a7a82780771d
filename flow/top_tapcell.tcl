# Taps and end caps. Row pieces under 14 um (the channels between partitions and the die
# margins) would get no tap, so they are dropped rather than left untapped.

cut_rows \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# The strips between the outer partitions and the die's west and east edges hold no rows.
# Cells that spilled into them from the dense ends of the spine reached back through the
# spine's corners, which left too few vertical tracks there in global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_lx [$core xMax]
set partition_ux [$core xMin]
set spine_ly [$core yMin]
set spine_uy [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwp_channel"} continue
  set box [$inst getBBox]
  set partition_lx [expr {min($partition_lx, [$box xMin])}]
  set partition_ux [expr {max($partition_ux, [$box xMax])}]
  if {[$inst getOrient] eq "R0"} {
    set spine_ly [expr {max($spine_ly, [$box yMax])}]
  } else {
    set spine_uy [expr {min($spine_uy, [$box yMin])}]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $spine_ly && [$box yMin] < $spine_uy} continue
  if {[$box xMax] <= $partition_lx || [$box xMin] >= $partition_ux} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts [format "%d rows removed beside the partitions, west of %.2f and east of %.2f um" $removed \
  [expr {$partition_lx / double($dbu)}] [expr {$partition_ux / double($dbu)}]]

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
