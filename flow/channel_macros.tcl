# Channel macro placement, from the data flow
#
# The eight banks stand upright in two rows of four at the far (south) side of the core, each
# pair that a refill beat writes together (banks 2r and 2r+1) facing each other across a
# channel that holds their address, refill and BIST logic. The mesh buffer stands beside the
# bank block in the west column, facing east into the front units. The reorder buffer sits in
# the strip along the spine edge, above the middle of the bank block, where its read entry
# fans out to all eight banks.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

set banks {}
set mesh {}
set rob {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  switch [$master getName] {
    fakeram_256x64 {
      if {[string match -nocase *mesh* $name]} {
        lappend mesh $inst
      } elseif {[regexp {bank[^0-9]*([0-9]+)} $name -> number]} {
        dict set banks $number $inst
      } else {
        error "macro placement: $name is neither a bank nor the mesh buffer"
      }
    }
    fakeregfile_32x46 {
      lappend rob $inst
    }
    default {
      error "macro placement: unexpected macro $name ([$master getName])"
    }
  }
}
if {[dict size $banks] != 8 || [llength $mesh] != 1 || [llength $rob] != 1} {
  error "macro placement: found [dict size $banks] banks, [llength $mesh] mesh buffers, [llength $rob] reorder buffers"
}

set bank_master [[dict get $banks 0] getMaster]
set width [expr {[$bank_master getWidth] / double($dbu)}]
set height [expr {[$bank_master getHeight] / double($dbu)}]

# A channel holds BANK_CHANNEL_ROWS of rows between two row keep-outs. The banks are no whole
# number of sites wide, so each row piece loses up to a site at either end to the site grid:
# two sites more keep the rows wide enough.
set halo_x $::env(MACRO_ROWS_HALO_X)
set channel [expr {(ceil(($::env(BANK_CHANNEL_ROWS) + 2 * $halo_x) / $site - 1e-6) + 2) * $site}]
set pair_width [expr {2 * $width + $channel}]
set block_lx [expr {$core_ux - 2 * $pair_width}]

# The bank rows stand BANK_ROW_GAP apart. A north bank's rd_out[0] pin lies 48 nm above its
# bottom edge, so with the rows abutting its wire broke M4 spacing to the south bank below.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row_pitch [expr {$height + $::env(BANK_ROW_GAP)}]

# banks: R0 has its pins on the west edge, MY on the east edge
dict for {number inst} $banks {
  set row [expr {$number / 4}]
  set pair [expr {($number % 4) / 2}]
  set side [expr {$number % 2}]
  set x [expr {$block_lx + $pair * $pair_width + $side * ($width + $channel)}]
  set y [expr {$core_ly + $row * $row_pitch}]
  set orientation [expr {$side ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# mesh buffer: flush with the west core edge, level with the north bank row, pins east
set mesh_y [expr {$core_ly + $row_pitch}]
place_macro -macro_name [[lindex $mesh 0] getName] -location [list $core_lx $mesh_y] -orientation MY

# reorder buffer: 20 rows above the bank block, over its middle, pins west
set rob_master [[lindex $rob 0] getMaster]
set rob_width [expr {[$rob_master getWidth] / double($dbu)}]
set rob_x [expr {$block_lx + $pair_width - $rob_width / 2}]
set rob_y [expr {$core_ly + $height + $row_pitch + 20 * $row_height}]
place_macro -macro_name [[lindex $rob 0] getName] -location [list $rob_x $rob_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
