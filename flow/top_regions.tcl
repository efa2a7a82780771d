# Placement regions of the top's units, in the spine between the partition rows
#
# The AXI master sits at the west end, where its pins are, the hubs at a quarter and three
# quarters of the width among the four partitions each serves, the BIST controller and the
# reset synchronizer at the centre, and the AHB slave, top registers, register bridge and TAP
# at the east end. Each channel clock gate sits just inside the spine at its partition's clock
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

proc unit_region {block name lx ly ux uy patterns} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($lx)}] [expr {round($ly)}] [expr {round($ux)}] [expr {round($uy)}]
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
    [expr {$lx / [$block getDbUnitsPerMicron]}] [expr {$ux / [$block getDbUnitsPerMicron]}]]
}

# Units along the spine, by their share of its width. They keep off the strips along the
# spine's edges where the channel clock gates go, since no cell can stand in a region that
# is not its own.
set reach [expr {round(6.0 * $dbu)}]
set unit_ly [expr {$spine_ly + $reach}]
set unit_uy [expr {$spine_uy - $reach}]
set core_lx [$core xMin]
set core_ux [$core xMax]
unit_region $block axi_master $core_lx $unit_ly [expr {0.07 * $width}] $unit_uy {u_axi_master.*}
unit_region $block hub_0 [expr {0.21 * $width}] $unit_ly [expr {0.29 * $width}] $unit_uy {u_hub_0.*}
unit_region $block bist_centre [expr {0.44 * $width}] $unit_ly [expr {0.56 * $width}] $unit_uy {u_bist_ctrl.* u_reset_sync.*}
unit_region $block hub_1 [expr {0.71 * $width}] $unit_ly [expr {0.79 * $width}] $unit_uy {u_hub_1.*}
unit_region $block host_east [expr {0.90 * $width}] $unit_ly $core_ux $unit_uy \
  {u_ahb_slave.* u_top_regs.* u_reg_bridge.* u_tap.*}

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
  unit_region $block channel_gate_$number [expr {$x - $reach}] $ly [expr {$x + $reach}] $uy \
    [list u_channel_gate_$number.*]
}
