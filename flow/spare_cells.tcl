# Spare cells: clusters of tied gates and flops spread over the registers
#
# Settings: SPARE_PREFIX, SPARE_CLUSTER (master:count pairs), SPARE_TIE (tie-low master),
# SPARE_RADIUS (um), and SPARE_ANCHORS (instance patterns whose registers each get a cluster
# of their own) where a level has them. Runs after global placement; detailed placement
# legalizes the new cells with the rest.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set radius [expr {$::env(SPARE_RADIUS) * $dbu}]

foreach inst [$block getInsts] {
  if {[string match "${prefix}_*" [$inst getName]]} {
    error "spare cells: [$inst getName] is there already"
  }
}

# cluster contents
set cluster {}
set cluster_width 0
foreach entry $::env(SPARE_CLUSTER) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  lappend cluster $master $count
  set cluster_width [expr {$cluster_width + $count * [$master getWidth]}]
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spare cells: no tie master $::env(SPARE_TIE)"
}
set tie_output ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}

# registers: the centres of sequential standard cells
set points {}
set names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  lappend names [$inst getName]
}
set register_count [llength $points]
if {$register_count == 0} {
  error "spare cells: no registers in [$block getName]"
}

# Seeds: one centre at each anchor's registers, or else at the register nearest the middle.
set centres {}
if {[info exists ::env(SPARE_ANCHORS)]} {
  foreach pattern $::env(SPARE_ANCHORS) {
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach point $points name $names {
      if {[string match $pattern $name]} {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr members
      }
    }
    if {$members == 0} {
      error "spare cells: anchor $pattern has no registers"
    }
    lappend centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
  }
}
if {[llength $centres] == 0} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean_x [expr {$sum_x / $register_count}]
  set mean_y [expr {$sum_y / $register_count}]
  set best ""
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set first $point
    }
  }
  lappend centres $first
}

proc ::spare_nearest {points centres} {
  set distances {}
  set owners {}
  foreach point $points {
    lassign $point x y
    set best ""
    set index 0
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set owner $index
      }
      incr index
    }
    lappend distances $best
    lappend owners $owner
  }
  return [list $distances $owners]
}

# Greedy centres sit on the outermost registers, and each then moves toward the middle of
# its own registers (the smallest circle round them, approximated), kept only where the
# largest distance does not grow. The greedy radius starts wide and narrows until the moved
# centres meet the radius, which takes fewer clusters than greedy centres at the radius.
proc ::spare_centres {points seeds reach} {
  set centres $seeds
  lassign [::spare_nearest $points $centres] distances owners
  while {[tcl::mathfunc::max {*}$distances] > $reach} {
    set farthest [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
    lappend centres [lindex $points $farthest]
    lassign [::spare_nearest $points $centres] distances owners
  }

  set worst [tcl::mathfunc::max {*}$distances]
  for {set round 1} {$round <= 24} {incr round} {
    set moved {}
    set index 0
    foreach centre $centres {
      lassign $centre cx cy
      set far ""
      foreach point $points owner $owners distance $distances {
        if {$owner == $index && ($far eq "" || $distance > $far)} {
          set far $distance
          set target $point
        }
      }
      if {$far ne ""} {
        set step [expr {1.0 / ($round + 1)}]
        set cx [expr {$cx + $step * ([lindex $target 0] - $cx)}]
        set cy [expr {$cy + $step * ([lindex $target 1] - $cy)}]
      }
      lappend moved [list $cx $cy]
      incr index
    }
    lassign [::spare_nearest $points $moved] trial_distances trial_owners
    set trial_worst [tcl::mathfunc::max {*}$trial_distances]
    if {$trial_worst <= $worst} {
      set centres $moved
      set distances $trial_distances
      set owners $trial_owners
      set worst $trial_worst
    }
  }
  return [list $centres $worst]
}

for {set reach [expr {1.6 * $radius}]} {1} {set reach [expr {0.95 * $reach}]} {
  lassign [::spare_centres $points $centres $reach] trial worst
  if {$worst <= $radius} {
    set centres $trial
    break
  }
}

# Each cluster fills two rows from its centre, clamped to the core; the legalizer finds
# the free sites nearby.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set half_width [expr {($cluster_width + [$tie_master getWidth]) / 4}]
set created 0
set area 0.0
set number 0
# A cluster whose centre lies in a placement region joins it, since legalization moves every
# other cell out of a region.
proc ::spare_region {block x y} {
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        return $region
      }
    }
  }
  return NULL
}

set joined 0
foreach centre $centres {
  set label [format "%s_%02d" $prefix $number]
  set region [::spare_region $block {*}$centre]
  if {$region ne "NULL"} {
    incr joined
  }
  set x0 [expr {round(max([$core xMin], min([$core xMax] - 2 * $half_width, [lindex $centre 0] - $half_width)))}]
  set y0 [expr {round(max([$core yMin], min([$core yMax] - 2 * $row_height, [lindex $centre 1] - $row_height / 2)))}]
  set x $x0
  set y $y0

  set tie [odb::dbInst_create $block $tie_master "${label}_tie"]
  set low [odb::dbNet_create $block "${label}_low"]
  [$tie findITerm $tie_output] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  if {$region ne "NULL"} {
    $region addInst $tie
  }
  set x [expr {$x + [$tie_master getWidth]}]

  foreach {master count} $cluster {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    for {set k 0} {$k < $count} {incr k} {
      if {$x + [$master getWidth] > $x0 + 2 * $half_width && $y == $y0} {
        set x $x0
        set y [expr {$y0 + $row_height}]
      }
      set inst [odb::dbInst_create $block $master "${label}_${kind}_$k"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      if {$region ne "NULL"} {
        $region addInst $inst
      }
      set x [expr {$x + [$master getWidth]}]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr created
    }
  }
  set area [expr {$area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
  incr created
  $low setDoNotTouch 1
  incr number
}

global_connect

puts [format "spare cells: %d clusters (%d in placement regions), %d cells, %.2f um2, every one of %d registers within %.2f um of a cluster centre" \
  [llength $centres] $joined $created $area $register_count [expr {$worst / $dbu}]]
