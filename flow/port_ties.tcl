# Port ties: one tie cell for each constant output port
#
# Placement removes the buffers that synthesis put between a tie cell and each constant output,
# which leaves several ports on one tie net. The level above connects each port to a net of its
# own, so LVS of the merged layout then finds the ports shorted inside the block. Each port gets
# its own tie cell, placed at the port and legalized with the rest.

set block [ord::get_db_block]
set core [$block getCoreArea]
set count 0

# ports that share a tie net with another port or with a cell input
set shared {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [dict exists $shared [$net getName]]} continue
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} continue
  dict set shared [$net getName] [list $net $driver]
}

# Each port leaves the shared net, which gives up the port's name, for a net of that name
# and a fresh tie at the port's place in the core.
set number 0
dict for {name entry} $shared {
  lassign $entry net driver
  $net rename "port_tie_shared_$number"
  incr number
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]
  foreach port [$net getBTerms] {
    set port_name [$port getName]
    $port disconnect
    set tie_net [odb::dbNet_create $block $port_name]
    $port connect $tie_net
    set tie [odb::dbInst_create $block $master "port_tie_[string map {[ _ ] _} $port_name]"]
    [$tie findITerm $output] connect $tie_net

    set box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr count
  }
}

# a tie left with no load at all goes
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# the new ties' supply pins
global_connect

puts "port ties: $count output ports given a tie cell of their own"
