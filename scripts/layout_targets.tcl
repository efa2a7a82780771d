# SLVT share, utilization, the channels between partitions and the spare cells of a final layout
#
# Environment: LAYOUT_DEF, LAYOUT_LEFS (technology LEF first), LEVEL, SLVT_LIMIT_PCT, and where the
# level has them UTILIZATION_LIMIT_PCT, PARTITION_MASTER with CHANNEL_LIMIT_UM, and SPARE_PREFIX
# with SPARE_KINDS and SPARE_DISTANCE_UM.

proc fail_to_run {message} {
  puts "layout targets: FAIL cannot run: $message"
  exit 1
}

foreach name {LAYOUT_DEF LAYOUT_LEFS LEVEL SLVT_LIMIT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
}
foreach path [concat $::env(LAYOUT_LEFS) $::env(LAYOUT_DEF)] {
  if {![file readable $path]} {
    fail_to_run "no file $path"
  }
}
set level $::env(LEVEL)

if {[catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} message]} {
  fail_to_run $message
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_to_run "the DEF gave no design"
}
set dbu [$block getDbUnitsPerMicron]
set faults {}
set figures {}

# cell classes: physical-only cells count for area, never as logic cells
set logic_cells 0
set slvt_cells 0
set used_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set used_area [expr {$used_area + $area}]
    if {[info exists ::env(PARTITION_MASTER)] && $name eq $::env(PARTITION_MASTER)} {
      lappend partitions [list [$inst getName] [$inst getBBox]]
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {[regexp {^(TAPCELL|ENDCAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr logic_cells
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt_cells
  }
}
if {$logic_cells == 0} {
  fail_to_run "no standard cells in [$block getName]"
}

# SLVT share of the level's own logic cells
set slvt [expr {100.0 * $slvt_cells / $logic_cells}]
lappend figures [format "SLVT %.1f%% of %d cells" $slvt $logic_cells]
if {$slvt > $::env(SLVT_LIMIT_PCT)} {
  lappend faults [format "SLVT cells are %.1f%%, over %s%%" $slvt $::env(SLVT_LIMIT_PCT)]
}

# Utilization: standard cells, taps and macros over the core, where the level has a limit. The
# top's rows lie in the spine alone, so its partitions would count against the spine.
if {[info exists ::env(UTILIZATION_LIMIT_PCT)] && $::env(UTILIZATION_LIMIT_PCT) ne ""} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $used_area / $core_area}]
  lappend figures [format "utilization %.1f%% of a %.0f um2 core" $utilization $core_area]
  if {$utilization > $::env(UTILIZATION_LIMIT_PCT)} {
    lappend faults [format "utilization %.1f%% is over %s%%" $utilization $::env(UTILIZATION_LIMIT_PCT)]
  }
}

# Channels between partitions: neighbours in a row are partitions whose spans in y overlap,
# taken west to east. The spine between the rows is no channel.
if {[info exists ::env(PARTITION_MASTER)] && $::env(PARTITION_MASTER) ne ""} {
  if {[llength $partitions] < 2} {
    fail_to_run "[llength $partitions] partitions of $::env(PARTITION_MASTER) in [$block getName]"
  }
  set boxes [lsort -real -index 1 [lmap item $partitions {
    lassign $item name box
    list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }]]
  set widest 0.0
  set narrowest ""
  set channels 0
  foreach west $boxes {
    lassign $west west_name x0 y0 x1 y1
    set nearest ""
    foreach east $boxes {
      lassign $east east_name ex0 ey0 ex1 ey1
      if {$east_name eq $west_name || $ey0 >= $y1 || $ey1 <= $y0 || $ex0 < $x0} continue
      if {$nearest eq "" || $ex0 < [lindex $nearest 1]} {
        set nearest $east
      }
    }
    if {$nearest eq ""} continue
    set gap [expr {[lindex $nearest 1] - $x1}]
    incr channels
    if {$gap > $widest} {
      set widest $gap
    }
    if {$narrowest eq "" || $gap < $narrowest} {
      set narrowest $gap
    }
    if {$gap < 0.0} {
      lappend faults [format "%s overlaps %s by %.3f um" $west_name [lindex $nearest 0] [expr {-$gap}]]
    } elseif {$gap > $::env(CHANNEL_LIMIT_UM)} {
      lappend faults [format "channel of %.3f um between %s and %s, over %s um" $gap $west_name \
        [lindex $nearest 0] $::env(CHANNEL_LIMIT_UM)]
    }
  }
  if {$channels == 0} {
    fail_to_run "no two partitions side by side"
  }
  lappend figures [format "%d partitions, %d channels of %.3f to %.3f um" [llength $partitions] $channels \
    $narrowest $widest]
}

# Spare cells: each cluster holds every kind named, its inputs on its own tie-low net and
# its outputs open, and every register lies within the distance of a cluster's middle. The spares
# that an ECO took are listed in SPARE_USED and must be joined instead.
if {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne ""} {
  foreach name {SPARE_KINDS SPARE_DISTANCE_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail_to_run "$name is not set"
    }
  }
  set prefix $::env(SPARE_PREFIX)
  set spare_used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : {}}]
  set spares_taken {}
  set clusters {}
  set kinds {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[regexp "^${prefix}_(\\d+)_" $name -> cluster]} {
      set kind [regsub {_ASAP7_75t_.*$} [$master getName] {}]
      dict lappend clusters $cluster [list $kind $centre]
      dict incr kinds $kind

      # A spare that an ECO took (SPARE_USED) must be joined: no input left on a tie net.
      if {$name in $spare_used} {
        lappend spares_taken $name
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && ([$pin getNet] eq "NULL" || [string match *TIELO* \
              [join [lmap driver [[$pin getNet] getITerms] {[[$driver getInst] getMaster] getName}]]])} {
            lappend faults "$name is listed as taken by an ECO, but its pin [[$pin getMTerm] getName] is still tied or open"
          }
        }
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
          if {$net eq "NULL"} {
            lappend faults "$name/[[$pin getMTerm] getName] is open"
            continue
          }
          set driven 0
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
              set driven 1
            }
          }
          if {!$driven} {
            lappend faults "$name/[[$pin getMTerm] getName] is on [$net getName], not on a tie-low net"
          }
        } elseif {[$pin isOutputSignal] && ![string match TIE* [$master getName]] && [$pin getNet] ne "NULL"} {
          lappend faults "$name/[[$pin getMTerm] getName] drives [[$pin getNet] getName]"
        }
      }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
      lappend registers [list $name $centre]
    }
  }
  foreach name $spare_used {
    if {$name ni $spares_taken} {
      lappend faults "$name is listed as taken by an ECO, but there is no such spare"
    }
  }
  if {[dict size $clusters] == 0} {
    lappend faults "no spare cells named ${prefix}_*"
  } else {
    set middles {}
    dict for {cluster members} $clusters {
      set sum_x 0.0
      set sum_y 0.0
      set present {}
      foreach member $members {
        lassign $member kind centre
        set sum_x [expr {$sum_x + [lindex $centre 0]}]
        set sum_y [expr {$sum_y + [lindex $centre 1]}]
        lappend present $kind
      }
      lappend middles [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      foreach kind $::env(SPARE_KINDS) {
        if {$kind ni $present} {
          lappend faults "spare cluster $cluster has no $kind"
        }
      }
    }
    set farthest 0.0
    set farthest_name ""
    foreach register $registers {
      lassign $register name centre
      set nearest ""
      foreach middle $middles {
        set distance [expr {hypot([lindex $centre 0] - [lindex $middle 0], [lindex $centre 1] - [lindex $middle 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name $name
      }
    }
    set counts [join [lmap kind [lsort [dict keys $kinds]] {format "%s %d" $kind [dict get $kinds $kind]}] ", "]
    lappend figures [format "%d spare clusters (%s), %d registers within %.1f um of one" \
      [dict size $clusters] $counts [llength $registers] $farthest]
    if {[llength $spares_taken]} {
      lappend figures "[llength $spares_taken] taken by ECOs ([join [lsort $spares_taken] {, }])"
    }
    if {$farthest > $::env(SPARE_DISTANCE_UM)} {
      lappend faults [format "register %s is %.1f um from the nearest spare cluster, over %s um" \
        $farthest_name $farthest $::env(SPARE_DISTANCE_UM)]
    }
  }
}

foreach fault $faults {
  puts "layout targets: $fault"
}
puts "layout targets $level: [expr {[llength $faults] ? {FAIL} : {PASS}}] [join $figures {, }]"
exit [expr {[llength $faults] ? 1 : 0}]
