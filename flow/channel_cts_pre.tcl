# Before the clock tree

# The platform estimates clock wires at about 51 ohm/um. The tree is routed on M4 to M6,
# which have 12 to 20, so the tree is built with M5's values.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the registers. Their clock pins leave their gates' nets here and get a chain at register
# depth once the tree stands (channel_cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off for the tree"

# The SRAM gates are then left without a sink, and the builder would balance their clock pins
# like registers' and put them at the registers' depth. Their clock pins leave the root net too,
# and join the net of the nearest register gate once the tree stands, so that an SRAM gate sits
# at the depth of the register gates.
set ::sram_gate_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] > 1} continue
  set clock_pin [$inst findITerm CLK]
  lappend ::sram_gate_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "clock tree: [llength $::sram_gate_clocks] SRAM gates taken off for the tree"
