# Scan stitch by location, after the first global placement
#
# The scan flops are cut into SCAN_CHAINS stripes of equal count from west to east, and each
# stripe is walked in 5 um bands from north (the scan pins) to south, alternating direction,
# one clock gate's flops after another. A chain that stays behind one gate stays in one tree,
# where shift needs little hold repair; by place alone it changed trees at most steps once the
# channel had seventeen gates (run so-ch-7).
# SDFH has only QN, so every chain inverts at each flop; the pattern generator takes that
# from the chain listing. A DLLx1 lockup latch goes wherever a chain passes from one clock
# root to another; gated branches of one clock count as one root.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round(5.0 * $dbu)}]

# The port, or the pin of a cell other than a buffer, inverter or clock gate, that drives the clock.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  error "scan stitch: clock of [$net getName] too deep to trace"
}

# The clock gate, or failing that the net, that a register's clock comes from.
proc clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  error "scan stitch: clock of [$net getName] too deep to trace"
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# scan flops with their clock roots and places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [[$inst getMaster] findMTerm SE] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops [list $inst [clock_root $clock_net] $x $y [clock_gate $clock_net]]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan stitch: only $total scan flops for $chain_count chains"
}

# stripes of equal count from west to east, each ordered by clock root and gate, then band and x
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst root x y gate
    set row [expr {-($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $root $row $along $inst $gate]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -index 4 $keyed]
  set keyed [lsort -index 0 $keyed]
  lappend chains [lmap item $keyed {list [lindex $item 3] [lindex $item 0]}]
}

set sizes [lmap chain $chains {llength $chain}]
set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
if {$spread > 0.02 * $total / $chain_count} {
  error "scan stitch: chains of $sizes flops differ by more than 2%"
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
set old_drivers {}

for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set net [port_net $block "scan_in\[$k\]"]
  set previous_root ""
  set previous_clock ""
  puts $listing "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"

  foreach item $chain {
    lassign $item inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock
      set net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      puts $listing "  [$latch getName] lockup"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    puts $listing "  [$inst getName]"
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${k}_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # The RTL ties scan_out low: its driver gives way to a buffer from the chain's end.
  set out_net [port_net $block "scan_out\[$k\]"]
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend old_drivers [[$pin getInst] getName]
      $pin disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}
close $listing

# Remove the old drivers of the scan outputs, and the tie cells and buffers before them
# that are left with no load.
while {[llength $old_drivers]} {
  set inst [$block findInst [lindex $old_drivers 0]]
  set old_drivers [lrange $old_drivers 1 end]
  if {$inst eq "NULL"} continue
  set loaded 0
  set inputs {}
  set outputs {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$pin isOutputSignal]} {
      lappend outputs $net
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$loaded} continue
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend old_drivers [[$pin getInst] getName]
      }
    }
  }
}
puts "scan stitch: $total flops in $chain_count chains of $sizes, $lockups lockup latches"
