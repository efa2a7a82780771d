# Engine clock trunk, before the tree builder
#
# clk enters at the middle of the north edge, over the channel between partitions 5 and 6,
# and runs down it on M7 to a root buffer at the spine's centre. From there a balanced tree on
# M6 along the spine reaches a tap at each column of partitions (two branch buffers, then
# four taps). Each tap drives the clock gates of its south and north partition, which sit
# beside the partitions' clock pins, and the root of a tree for the top's own registers of
# that column. The trunk nets get a non-default rule of double width and spacing and stay
# on M6 and M7. The tree builder then builds only the register trees (and those of hclk and
# tck), with the RC of M6 and M7 for its inner nets, which are kept to those layers.

source [file join [file dirname [info script]] tool_steps.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The units' placement regions have served: the tree's buffers must stand among their
# registers, which a region would forbid. The clock gates keep theirs.
foreach region [$block getRegions] {
  if {![string match channel_gate_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

proc trunk_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set root_master [$db findMaster $::env(CLOCK_TRUNK_ROOT_CELL)]
set branch_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set register_master [$db findMaster $::env(CLOCK_REGISTER_ROOT_CELL)]
# The RTL's gates are the smallest ICG, which would give a partition pin a slow edge.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
foreach master [list $root_master $branch_master $register_master $gate_master] {
  if {$master eq "NULL"} {
    error "clock trunk: a trunk cell is missing from the libraries"
  }
}

# partitions, their clock pins and gates
set pins {}
set gates {}
set spine_ly [[$block getCoreArea] yMin]
set spine_uy [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwp_channel"} continue
  regexp {^u_channel_([0-7])$} [$inst getName] -> number
  set box [[$inst findITerm clk] getBBox]
  dict set pins $number [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set gate [$block findInst u_channel_gate_$number.u_icg]
  if {$gate eq "NULL"} {
    error "clock trunk: no clock gate for u_channel_$number"
  }
  dict set gates $number $gate
  if {[$gate swapMaster $gate_master] == 0} {
    error "clock trunk: u_channel_gate_$number.u_icg cannot take $::env(CLOCK_GATE_CELL)"
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_ly [expr {max($spine_ly, [$box yMax])}]
  } else {
    set spine_uy [expr {min($spine_uy, [$box yMin])}]
  }
}
set spine_y [expr {($spine_ly + $spine_uy) / 2}]

# The port net feeds only the root, and every other sink moves to its column's register tree.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks {}
foreach pin [$port_net getITerms] {
  lappend sinks $pin
}

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set trunk [odb::dbNet_create $block clock_trunk]
set nets [list $port_net $trunk]
foreach pin $sinks {
  $pin disconnect
}
trunk_buffer $block $root_master clock_trunk_root $centre_x $spine_y $port_net $trunk

set tap_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend tap_x [lindex [dict get $pins $column] 0]
}
foreach side {west east} first {0 2} {
  set x [expr {([lindex $tap_x $first] + [lindex $tap_x [expr {$first + 1}]]) / 2}]
  set branch [odb::dbNet_create $block clock_branch_$side]
  lappend nets $branch
  trunk_buffer $block $branch_master clock_trunk_$side $x $spine_y $trunk $branch
  for {set column $first} {$column < $first + 2} {incr column} {
    set tap [odb::dbNet_create $block clock_tap_$column]
    lappend nets $tap
    set x [lindex $tap_x $column]
    trunk_buffer $block $branch_master clock_tap_buffer_$column $x $spine_y $branch $tap
    foreach number [list $column [expr {$column + 4}]] {
      [[dict get $gates $number] findITerm CLK] connect $tap
    }
    set registers [odb::dbNet_create $block clock_registers_$column]
    trunk_buffer $block $register_master clock_register_root_$column $x \
      [expr {$spine_y + 2 * $dbu}] $tap $registers
  }
}

# each register goes to the tap nearest along the spine
set boundaries {}
for {set column 0} {$column < 3} {incr column} {
  lappend boundaries [expr {([lindex $tap_x $column] + [lindex $tap_x [expr {$column + 1}]]) / 2}]
}
set counts {0 0 0 0}
foreach pin $sinks {
  set inst [$pin getInst]
  if {[string match ICGx* [[$inst getMaster] getName]] && [string match u_channel_gate_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column 0
  foreach boundary $boundaries {
    if {$x > $boundary} {
      incr column
    }
  }
  $pin connect [$block findNet clock_registers_$column]
  lset counts $column [expr {[lindex $counts $column] + 1}]
}

# trunk wires: double width and spacing, on M6 and M7 only
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
tool_step net_layers M6-M7 [lmap net $nets {$net getName}]

# inner nets of the register trees on M6 and M7, priced so
set_routing_layers -clock M6-M7
set_wire_rc -clock -layers {M6 M7}

puts [format "clock trunk: root at (%.2f, %.2f) um, taps at x = %s um, registers per tap %s" \
  [expr {$centre_x / double($dbu)}] [expr {$spine_y / double($dbu)}] \
  [join [lmap x $tap_x {format %.2f [expr {$x / double($dbu)}]}] ", "] $counts]
