# Scan chain hand-off view of the top, traced on a layout database (LAYOUT_IN)
#
# Each chain is followed from scan_in[k] through buffers and inverters, scan flops (SI to QN),
# lockup latches (D to Q) and its partition's chain (scan_in[j] to scan_out[j], with the bit
# count of the partition's own listing, CHANNEL_SCAN_LIST) to scan_out[k]. The view is written
# as SCANDEF (SCAN_DEF) and as a plain listing (SCAN_LIST) that also gives, for each element,
# whether the data arrives there inverted, counted from scan_in up to the partition, whose own
# inversions its listing gives. A chain that does not reach its scan_out is an error.

read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

# partition chain lengths
set channel_bits {}
set listing [open $::env(CHANNEL_SCAN_LIST)]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> j bits]} {
    dict set channel_bits $j $bits
  }
}
close $listing
if {![dict size $channel_bits]} {
  error "scan view: no chains in $::env(CHANNEL_SCAN_LIST)"
}

# The next chain element behind a net: {kind inst in out next_net inverted}.
proc next_element {net inverted stop} {
  set queue [list [list $net $inverted]]
  set seen [list [$net getName]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach port [$net getBTerms] {
      if {[$port getName] eq $stop} {
        return [list end "" "" "" NULL $inverted]
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set name [[$pin getMTerm] getName]
      if {$name eq "SI"} {
        return [list flop $inst SI QN [[$inst findITerm QN] getNet] $inverted]
      } elseif {$name eq "D" && [string match DLL* $master]} {
        return [list lockup $inst D Q [[$inst findITerm Q] getNet] $inverted]
      } elseif {[string match scan_in* $name] && [[$inst getMaster] isBlock]} {
        set out [string map {scan_in scan_out} $name]
        return [list partition $inst $name $out [[$inst findITerm $out] getNet] $inverted]
      } elseif {$name eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set after [[$inst findITerm Y] getNet]
        if {$after ne "NULL" && [lsearch -exact $seen [$after getName]] < 0} {
          lappend seen [$after getName]
          lappend queue [list $after [expr {[string match *INV* $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return {}
}

set chains {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set stop "scan_out\[$k\]"
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set inverted 0
  set elements {}
  while 1 {
    if {$net eq "NULL"} {
      error "scan view: chain $k is open after [llength $elements] elements"
    }
    set element [next_element $net $inverted $stop]
    if {![llength $element]} {
      error "scan view: chain $k breaks after [llength $elements] elements"
    }
    lassign $element kind inst in out net inverted
    if {$kind eq "end"} break
    lappend elements [list $kind [$inst getName] $in $out $inverted]
    if {$kind eq "flop"} {
      set inverted [expr {!$inverted}]
    }
    if {[llength $elements] > 100000} {
      error "scan view: chain $k does not end"
    }
  }
  lappend chains [list $k $elements $inverted]
}
if {![llength $chains]} {
  error "scan view: the design has no scan_in ports"
}

set scandef [open $::env(SCAN_DEF) w]
set text [open $::env(SCAN_LIST) w]
puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\n"
puts $scandef "SCANCHAINS [llength $chains] ;"
puts $text "# [$block getName] scan chains from $::env(LAYOUT_IN): chain, ports, top flops, lockup latches, partition bits, total bits"
puts $text "# elements: kind, instance, in and out pins, 1 where the data arrives inverted from scan_in"
puts $text "# inversions inside a partition's chain are its own listing's, and are not counted here"
set summary {}
foreach chain $chains {
  lassign $chain k elements inverted_out
  set flops 0
  set lockups 0
  set bits 0
  set partitions {}
  foreach element $elements {
    lassign $element kind name in out
    switch $kind {
      flop { incr flops }
      lockup { incr lockups }
      partition {
        regexp {\[(\d+)\]} $in -> j
        incr bits [dict get $channel_bits $j]
        lappend partitions "$name/$in"
      }
    }
  }
  set total [expr {$flops + $bits}]
  lappend summary [list $k $flops $lockups $bits $total]
  puts $text "chain $k scan_in\[$k\] scan_out\[$k\] top $flops lockups $lockups partition $bits total $total out_inverted $inverted_out"
  puts $scandef "- chain_$k\n  + START PIN scan_in\[$k\]\n  + ORDERED"
  foreach element $elements {
    lassign $element kind name in out inverted
    puts $text "  $kind $name $in $out $inverted"
    if {$kind eq "partition"} {
      regexp {\[(\d+)\]} $in -> j
      puts $scandef "    $name ( IN $in ) ( OUT $out ) ( BITS [dict get $channel_bits $j] )"
    } elseif {$kind eq "lockup"} {
      puts $scandef "    $name ( IN $in ) ( OUT $out ) ( BITS 0 )"
    } else {
      puts $scandef "    $name ( IN $in ) ( OUT $out )"
    }
  }
  puts $scandef "  + STOP PIN scan_out\[$k\] ;"
}
puts $scandef "END SCANCHAINS\n\nEND DESIGN"
close $scandef
close $text

set tops [lmap item $summary {lindex $item 1}]
set totals [lmap item $summary {lindex $item 4}]
puts "scan view: [llength $chains] chains, top segments [tcl::mathfunc::min {*}$tops] to [tcl::mathfunc::max {*}$tops] flops,\
 [tcl::mathop::+ {*}[lmap item $summary {lindex $item 2}]] lockup latches, whole chains [tcl::mathfunc::min {*}$totals] to [tcl::mathfunc::max {*}$totals] bits"
