# A stage's database as DEF, and as a netlist without taps where one is asked for

read_db $::env(LAYOUT_IN)
write_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(LAYOUT_NETLIST)
}
