# Top scan stitch by location, after the first global placement
#
# Chain 4c + j is a segment of the top's own flops, a DLLx1 lockup latch at the partition edge
# and chain j of u_channel_c, from scan_in[4c + j] to scan_out[4c + j]. The top's flops are
# cut into four column stripes of equal count from west to east, each stripe into its south
# and north half (the partitions of that column), and each half into four segments by x, in
# the order of the partition's scan inputs. Within a clock each segment is ordered greedily
# backwards from the partition pin, so that it ends at the pin.
#
# A segment runs clk flops first, then hclk, then tck (rising edge before falling edge), and a
# lockup latch goes wherever the clock changes ahead of a rising-edge flop. The scan inputs
# count from the engine clock, so a segment that begins on clk keeps their paths within one
# clock. A falling-edge flop takes its data half a shift cycle after the rising edge that
# launched it, which is the lockup's own margin; a latch there would open on the very edge
# that the flop samples. A synchronizer's second stage follows its first stage at once, so
# that the first stage feeds no other flop. SDFH and SDFL have only QN, so every chain
# inverts at each flop.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns 4
set channel_chains 4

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
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock of [$net getName] comes from [$inst getName]"
    }
  }
  error "scan stitch: clock net [$net getName] too deep to trace"
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops: {name clock rank x y}, clk first, then hclk, then tck (falling edge last)
set rank_of {clk 0 hclk 1 tap_tck 3}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $rank_of $root]} {
    error "scan stitch: [$inst getName] is clocked from $root"
  }
  set rank [dict get $rank_of $root]
  if {[string match SDFL* [$master getName]]} {
    incr rank
  }
  lassign [centre $inst] x y
  dict set flops [$inst getName] [list $root $rank $x $y]
}
set total [dict size $flops]

# Synchronizer pairs travel as one unit, placed at the first stage.
set units {}
set seconds {}
dict for {name flop} $flops {
  if {[regexp {^(.*_sync)\.q(.*)$} $name -> unit tail] && [dict exists $flops $unit.stage$tail]} {
    dict set seconds $unit.stage$tail $name
  }
}
dict for {name flop} $flops {
  if {[lsearch -exact [dict values $seconds] $name] >= 0} continue
  set members [list $name]
  if {[dict exists $seconds $name]} {
    lappend members [dict get $seconds $name]
  }
  lassign $flop root rank x y
  lappend units [list $members $root $rank $x $y]
}

# Cuts units, sorted along one axis, into groups of the given flop counts. A pair that
# would overrun a group swaps places with the next single flop.
proc cut_units {units sizes} {
  set groups {}
  foreach size $sizes {
    set group {}
    set filled 0
    while {$filled < $size} {
      if {![llength $units]} {
        error "scan stitch: ran out of flops while cutting into $sizes"
      }
      set index 0
      while {$filled + [llength [lindex $units $index 0]] > $size} {
        incr index
        if {$index >= [llength $units]} {
          error "scan stitch: no single flop left to fill a segment of $size"
        }
      }
      lappend group [lindex $units $index]
      incr filled [llength [lindex $units $index 0]]
      set units [lreplace $units $index $index]
    }
    lappend groups $group
  }
  return $groups
}

# Segment sizes: 32 counts that differ by one at most, summed by column and half.
set segments [expr {2 * $columns * $channel_chains}]
set sizes {}
for {set k 0} {$k < $segments} {incr k} {
  lappend sizes [expr {($k + 1) * $total / $segments - $k * $total / $segments}]
}
proc total_of {list} {
  tcl::mathop::+ {*}$list
}

# partitions by column and row
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwp_channel"} continue
  regexp {^u_channel_([0-9]+)$} [$inst getName] -> number
  dict set partitions $number $inst
}
if {[dict size $partitions] != 2 * $columns} {
  error "scan stitch: found [dict size $partitions] partitions"
}

set per_column [expr {2 * $channel_chains}]
set column_sizes {}
for {set c 0} {$c < $columns} {incr c} {
  lappend column_sizes [total_of [lrange $sizes [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
}
set stripes [cut_units [lsort -integer -index 3 $units] $column_sizes]

set plan {}
for {set c 0} {$c < $columns} {incr c} {
  set first [expr {$c * $per_column}]
  set south_sizes [lrange $sizes $first [expr {$first + $channel_chains - 1}]]
  set north_sizes [lrange $sizes [expr {$first + $channel_chains}] [expr {$first + $per_column - 1}]]
  lassign [cut_units [lsort -integer -index 4 [lindex $stripes $c]] \
    [list [total_of $south_sizes] [total_of $north_sizes]]] south north
  foreach {channel half half_sizes} [list $c $south $south_sizes [expr {$c + $columns}] $north $north_sizes] {
    set partition [dict get $partitions $channel]
    # the partition's scan inputs from west to east
    set pins {}
    for {set j 0} {$j < $channel_chains} {incr j} {
      lassign [centre [$partition findITerm "scan_in\[$j\]"]] x y
      lappend pins [list $j $x $y]
    }
    set pins [lsort -integer -index 1 $pins]
    set groups [cut_units [lsort -integer -index 3 $half] $half_sizes]
    foreach pin $pins group $groups {
      lassign $pin j x y
      dict set plan [expr {$channel_chains * $channel + $j}] [list $channel $j $x $y $group]
    }
  }
}

# Each segment, clock by clock from the last (tck) back to the first, greedily from the pin.
proc order_segment {group x y} {
  set ordered {}
  set by_rank [lsort -integer -decreasing -unique [lmap unit $group {lindex $unit 2}]]
  foreach rank $by_rank {
    set left [lsearch -all -inline -index 2 -integer $group $rank]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach unit $left {
        set distance [expr {abs([lindex $unit 3] - $x) + abs([lindex $unit 4] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      set ordered [linsert $ordered 0 $unit]
      set x [lindex $unit 3]
      set y [lindex $unit 4]
    }
  }
  return $ordered
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "scan stitch: no DLLx1_ASAP7_75t_R"
}

# Removes a constant driver (tie cell) left without a load.
proc drop_unloaded_driver {block net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

proc add_lockup {block master name net clock} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

set listing [open $::env(RESULTS_DIR)/scan_stitch.txt w]
set lockups 0
set lengths {}
foreach k [lsort -integer [dict keys $plan]] {
  lassign [dict get $plan $k] channel j x y group
  set partition [dict get $partitions $channel]
  set net [port_net $block "scan_in\[$k\]"]
  set previous ""
  set count 0
  puts $listing "chain $k scan_in\[$k\] u_channel_$channel/scan_in\[$j\] u_channel_$channel/scan_out\[$j\] scan_out\[$k\]"
  foreach unit [order_segment $group $x $y] {
    lassign $unit members root
    set rising [string match SDFH* [[[$block findInst [lindex $members 0]] getMaster] getName]]
    if {$previous ne "" && $root ne [lindex $previous 0] && $rising} {
      set net [add_lockup $block $lockup_master "scan_lockup_${k}_[incr lockups]" $net [lindex $previous 1]]
      puts $listing "  scan_lockup_${k}_$lockups lockup $root"
    }
    foreach name $members {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${k}_[$inst getId]"]
        [$inst findITerm QN] connect $net
      }
      puts $listing "  $name $root"
      incr count
    }
    set previous [list $root [[[$block findInst [lindex $members end]] findITerm CLK] getNet]]
  }
  lappend lengths $count

  # lockup at the partition edge, then the partition's own chain
  set net [add_lockup $block $lockup_master "scan_lockup_${k}_[incr lockups]" $net [lindex $previous 1]]
  puts $listing "  scan_lockup_${k}_$lockups lockup edge"
  set scan_in [$partition findITerm "scan_in\[$j\]"]
  set tie [$scan_in getNet]
  if {$tie ne "NULL"} {
    $scan_in disconnect
    drop_unloaded_driver $block $tie
  }
  $scan_in connect $net

  # The RTL ties scan_out low: the port leaves its constant net for the partition's output.
  set scan_out [$partition findITerm "scan_out\[$j\]"]
  set net [$scan_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out_${channel}_${j}"]
    $scan_out connect $net
  }
  set port [$block findBTerm "scan_out\[$k\]"]
  set tie [$port getNet]
  $port disconnect
  if {$tie ne "NULL"} {
    drop_unloaded_driver $block $tie
  }
  $port connect $net
}
close $listing

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 0.02 * $total / [llength $lengths]} {
  error "scan stitch: segments of $shortest to $longest flops differ by more than 2%"
}
puts "scan stitch: $total flops in [llength $lengths] segments of $shortest to $longest flops, $lockups lockup latches"
