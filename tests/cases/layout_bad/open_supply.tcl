# Bad layout for the supply check: one flop's VDD pin taken off its net
read_db $::env(LAYOUT_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
source flow/supply_check.tcl
