# Partition placement: two rows of four around the spine
#
# Channels 0 to 3 form the south row from west to east, upright, and channels 4 to 7 the north
# row, mirrored about the x axis, so that the ports of every partition (on its north edge)
# face the spine. Both rows are centred across the die. place_macro puts each copy on the
# routing tracks, so the channels between partitions are measured again afterwards.

source [file join [file dirname [info script]] tool_steps.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set margin $::env(PARTITION_EDGE_MARGIN)
set channel $::env(PARTITION_CHANNEL)

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwp_channel"} continue
  if {![regexp {^u_channel_([0-7])$} [$inst getName] -> number]} {
    error "partition placement: unexpected partition [$inst getName]"
  }
  dict set partitions $number $inst
}
if {[dict size $partitions] != 8} {
  error "partition placement: found [dict size $partitions] partitions, not 8"
}

set master [[dict get $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

set row_width [expr {4 * $width + 3 * $channel}]
set site 0.054
set first [expr {$site * round(($die_lx + $die_ux - $row_width) / 2.0 / $site)}]
dict for {number inst} $partitions {
  set column [expr {$number % 4}]
  set x [expr {$first + $column * ($width + $channel)}]
  if {$number < 4} {
    set y [expr {$die_ly + $margin}]
    set orientation R0
  } else {
    set y [expr {$die_uy - $margin - $height}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# channels between neighbours, as placed
set widest 0
for {set number 0} {$number < 8} {incr number} {
  set box [[dict get $partitions $number] getBBox]
  puts [format "partition u_channel_%d %-3s at %8.3f %8.3f" $number \
    [[dict get $partitions $number] getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  if {$number % 4 == 3} continue
  set next [[dict get $partitions [expr {$number + 1}]] getBBox]
  set gap [expr {([$next xMin] - [$box xMax]) / double($dbu)}]
  set widest [expr {max($widest, $gap)}]
  if {$gap < 0 || $gap > 12.0} {
    error "partition placement: u_channel_$number and its east neighbour are $gap um apart"
  }
}
set south [[dict get $partitions 0] getBBox]
set north [[dict get $partitions 4] getBBox]
puts [format "partition channels at most %.3f um, spine %.3f um tall" $widest \
  [expr {([$north yMin] - [$south yMax]) / double($dbu)}]]

# Wires over and into the partitions get no cures against noise from their neighbours: the
# sign-off has no noise check, and the cures took 5,600 buffers at global route (Tools, section
# Files; integration notes, section Hand-off views).
tool_step partition_noise_off
