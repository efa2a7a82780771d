# Placement regions of the top's units, in the spine between the partition rows
#
# The AXI master sits at the west end, where its pins are, the BIST controller and the reset
# synchronizer at the centre, and the AHB slave, top registers, register bridge and TAP at the
# east end. Each channel clock gate sits just inside the spine at its partition's clock
# pin. Only the named registers and gates join a region; the logic between them follows its
# connections.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# spine: between the two partition rows
set spine_ly [$core yMin]
set spine_uy [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwp_channel"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_ly [expr {max($spine_ly, [$box yMax] + $halo)}]
  } else {
    set spine_uy [expr {min($spine_uy, [$box yMin] - $halo)}]
  }
}

proc unit_region {block name boxes patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [expr {round($lx)}] [expr {round($ly)}] [expr {round($ux)}] [expr {round($uy)}]
  }
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "placement regions: $name has no member ($patterns)"
  }
  puts [format "region %-14s %5d cells in x %7.2f..%7.2f um" $name $members \
    [expr {[lindex $boxes 0 0] / $dbu}] [expr {[lindex $boxes end 2] / $dbu}]]
}

# The spine from lx to ux, over its whole height but for the clock gates' places, which are
# strips of reach deep at the partition edges, reach either side of each column's clock pin.
proc spine_boxes {lx ux ly uy reach gate_x} {
  set boxes {}
  foreach x [lsort -real $gate_x] {
    set hole_lx [expr {$x - $reach}]
    set hole_ux [expr {$x + $reach}]
    if {$hole_ux <= $lx || $hole_lx >= $ux} continue
    if {$hole_lx > $lx} {
      lappend boxes [list $lx $ly $hole_lx $uy]
    }
    lappend boxes [list [expr {max($lx, $hole_lx)}] [expr {$ly + $reach}] [expr {min($ux, $hole_ux)}] [expr {$uy - $reach}]]
    set lx [expr {min($ux, $hole_ux)}]
  }
  if {$lx < $ux} {
    lappend boxes [list $lx $ly $ux $uy]
  }
  return $boxes
}

# the columns' clock pins
set reach [expr {round(6.0 * $dbu)}]
set gate_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwp_channel" || [$inst getOrient] ne "R0"} continue
  set pin [[$inst findITerm clk] getBBox]
  lappend gate_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
}

# Units along the spine, by their share of its width: the AXI master at the west end, where its
# pins are, the BIST controller and the reset synchronizer at the centre, and the host units at
# the east end. The hubs have no region. A region holds only a unit's registers, and the
# hub's logic gathered with them at the region's edge nearest to their pins, where the spine's
# horizontal tracks overflowed in global routing: by 47 gcell edges with a region over 20% of
# the width, 96 over 27%, 473 with one over each column's pins, and by none without. No cell
# can stand in a region that is not its own, so the units also leave the clock gates' places
# free.
set core_lx [$core xMin]
set core_ux [$core xMax]
foreach {name from to patterns} [list \
  axi_master $core_lx [expr {0.07 * $width}] {u_axi_master.*} \
  bist_centre [expr {0.44 * $width}] [expr {0.56 * $width}] {u_bist_ctrl.* u_reset_sync.*} \
  host_east [expr {0.90 * $width}] $core_ux {u_ahb_slave.* u_top_regs.* u_reg_bridge.* u_tap.*}] {
  unit_region $block $name [spine_boxes $from $to $spine_ly $spine_uy $reach $gate_x] $patterns
}

# channel clock gates, each within 6 um of its partition's clock pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwp_channel"} continue
  regexp {^u_channel_([0-7])$} [$inst getName] -> number
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$inst getOrient] eq "R0"} {
    set ly $spine_ly
    set uy [expr {$spine_ly + $reach}]
  } else {
    set ly [expr {$spine_uy - $reach}]
    set uy $spine_uy
  }
  unit_region $block channel_gate_$number [list [list [expr {$x - $reach}] $ly [expr {$x + $reach}] $uy]] \
    [list u_channel_gate_$number.*]
}
