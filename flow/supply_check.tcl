# Supply check: both grids whole, every supply pin of every instance on its net

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "supply check: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
}
puts "supply check: VDD and VSS whole, every supply pin connected"
