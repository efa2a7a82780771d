# Scan chain hand-off view of the channel, traced on its layout database (LAYOUT_IN)
#
# Each chain is followed from scan_in[k] through buffers and inverters, scan flops (SI to QN)
# and lockup latches (D to Q) to scan_out[k], and must hold exactly the flops and latches of
# the stitch's listing (SCAN_CHAIN_LIST), in its order. The view is written as SCANDEF
# (SCAN_DEF) and as a plain listing (SCAN_LIST) that gives, for each element, whether the
# data arrives there inverted from scan_in.

read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

# the stitch's listing: chain k, its ports and length, then one element a line
set stitched {}
set listing [open $::env(SCAN_CHAIN_LIST)]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> k bits]} {
    dict set stitched $k {}
  } elseif {[regexp {^  (\S+)( lockup)?$} $line -> name lockup]} {
    dict lappend stitched $k [list [expr {$lockup eq "" ? "flop" : "lockup"}] $name]
  } elseif {[string trim $line] ne ""} {
    error "scan view: unread line in $::env(SCAN_CHAIN_LIST): $line"
  }
}
close $listing
if {![dict size $stitched]} {
  error "scan view: no chains in $::env(SCAN_CHAIN_LIST)"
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
dict for {k expected} $stitched {
  set start [$block findBTerm "scan_in\[$k\]"]
  if {$start eq "NULL" || [$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
    error "scan view: the design has no scan_in\[$k\] or scan_out\[$k\] for chain $k of the listing"
  }
  set net [$start getNet]
  set inverted 0
  set elements {}
  while 1 {
    if {$net eq "NULL"} {
      error "scan view: chain $k is open after [llength $elements] elements"
    }
    set element [next_element $net $inverted "scan_out\[$k\]"]
    if {![llength $element]} {
      error "scan view: chain $k breaks after [llength $elements] elements"
    }
    lassign $element kind inst in out net inverted
    if {$kind eq "end"} break
    set position [llength $elements]
    if {[list $kind [$inst getName]] ne [lindex $expected $position]} {
      error "scan view: chain $k has $kind [$inst getName] at position $position, the listing\
        [expr {$position < [llength $expected] ? [join [lindex $expected $position]] : {its end}}]"
    }
    lappend elements [list $kind [$inst getName] $in $out $inverted]
    if {$kind eq "flop"} {
      set inverted [expr {!$inverted}]
    }
  }
  if {[llength $elements] != [llength $expected]} {
    error "scan view: chain $k ends after [llength $elements] of the listing's [llength $expected] elements"
  }
  lappend chains [list $k $elements $inverted]
}

set scandef [open $::env(SCAN_DEF) w]
set text [open $::env(SCAN_LIST) w]
puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\n"
puts $scandef "SCANCHAINS [llength $chains] ;"
puts $text "# [$block getName] scan chains from [file tail $::env(LAYOUT_IN)]: chain, ports, flops, lockup latches"
puts $text "# elements: kind, instance, in and out pins, 1 where the data arrives inverted from scan_in"
set summary {}
foreach chain $chains {
  lassign $chain k elements inverted_out
  set flops [llength [lsearch -all -index 0 $elements flop]]
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  lappend summary [list $k $flops $lockups]
  puts $text "chain $k scan_in\[$k\] scan_out\[$k\] flops $flops lockups $lockups out_inverted $inverted_out"
  puts $scandef "- chain_$k\n  + START PIN scan_in\[$k\]\n  + ORDERED"
  foreach element $elements {
    lassign $element kind name in out inverted
    puts $text "  $kind $name $in $out $inverted"
    if {$kind eq "lockup"} {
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

set counts [lmap item $summary {lindex $item 1}]
puts "scan view: [llength $chains] chains of [join $counts {, }] flops,\
  [tcl::mathop::+ 0 {*}[lmap item $summary {lindex $item 2}]] lockup latches, as listed"
