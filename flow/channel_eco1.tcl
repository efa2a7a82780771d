# ECO 1 on release 1.3's routed channel: a START refused by BUSY sets CFG_IGNORED
#
# Metal and via layers only. Three spare gates of the nearest cluster build the refused START,
# which joins CFG_IGNORED's next-state gate in place of one of its two hold inputs. The
# specification's section Engineering change orders gives the logic and the nets.

source [file join [file dirname [info script]] load_corner.tcl]
read_corner_libraries SS
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_REPORTS)
file mkdir $reports

proc eco_error {message} {
  error "eco: $message; the plan no longer fits this database"
}

# One instance by name pattern, a sequential cell for a register.
proc eco_register {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc eco_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc eco_net {inst name} {
  set net [[eco_pin $inst $name] getNet]
  if {$net eq "NULL"} {
    eco_error "pin $name of [$inst getName] is open"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_error "net [$net getName] has no driving cell"
}

proc eco_expect {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    eco_error "[$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# Input pins of an instance whose net satisfies a test, in pin order.
proc eco_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# registers of the change
set ignored [eco_register $block {u_regs.cfg_ignored$*}]
set busy [eco_register $block {u_regs.busy$*}]
# The database keeps a bus bit's brackets escaped in a name.
set wdata0 [eco_register $block {cfg_wdata_q\\\[0\\\]$*}]
set frame_start [eco_register $block {u_regs.frame_start$*}]
set ignored_qn [eco_net $ignored QN]
set busy_n [eco_net $busy QN]
set wdata0_n [eco_net $wdata0 QN]

# CFG_IGNORED's next state is (set | hold | hold) & (set | ~clear) & reset in one OA331 gate,
# where each hold input is the register's QN inverted. The refused START takes one hold input.
set next_state [eco_driver [eco_net $ignored D]]
eco_expect $next_state OA331x*
set hold_pins {}
foreach iterm [eco_inputs $next_state] {
  set driver [eco_driver [$iterm getNet]]
  if {[string match INVx* [[$driver getMaster] getName]] && [eco_net $driver A] eq $ignored_qn} {
    lappend hold_pins $iterm
  }
}
set hold_names [lmap iterm $hold_pins {[$iterm getMTerm] getName}]
if {$hold_names ne {A2 A3}} {
  eco_error "CFG_IGNORED's hold inputs are {$hold_names}, not {A2 A3}"
}
set target [lindex $hold_pins 0]
set hold_net [$target getNet]

# The START decode without BUSY: frame_start's next state is NOR2(~reset, OR3(~start_write,
# busy, ~wdata[0])), and the OR3 input that is neither BUSY nor WDATA[0] is ~start_write.
set start_nor [eco_driver [eco_net $frame_start D]]
eco_expect $start_nor NOR2x*
set start_or ""
foreach iterm [eco_inputs $start_nor] {
  set driver [eco_driver [$iterm getNet]]
  if {[string match OR3x* [[$driver getMaster] getName]]} {
    set start_or $driver
  }
}
if {$start_or eq ""} {
  eco_error "frame_start's next state has no OR3 input"
}
set start_write_n ""
foreach iterm [eco_inputs $start_or] {
  set net [$iterm getNet]
  if {$net eq $wdata0_n} {
    continue
  }
  set driver [eco_driver $net]
  if {[string match INVx* [[$driver getMaster] getName]] && [eco_net $driver A] eq $busy_n} {
    continue
  }
  if {$start_write_n ne ""} {
    eco_error "the START decode has two candidate inputs"
  }
  set start_write_n $net
}
if {$start_write_n eq ""} {
  eco_error "no START decode in frame_start's next state"
}
puts "eco: CFG_IGNORED [$ignored getName], next state [$next_state getName] pin [[$target getMTerm] getName]"
puts "eco: ~start_write [$start_write_n getName], ~busy [$busy_n getName], ~wdata\[0\] [$wdata0_n getName]"

# nearest cluster with two NOR2, one inverter, all free
set spare_prefix $::env(SPARE_PREFIX)
set tie_masters {}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(\\d+)_(.*)\$" [$inst getName] -> cluster role]} {
    dict lappend clusters $cluster $inst
  }
}
proc eco_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      return 0
    }
    set driver [eco_driver [$iterm getNet]]
    if {![string match TIELO* [[$driver getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set joined [list $next_state [eco_driver $start_write_n] $busy $wdata0]
set sum_x 0.0
set sum_y 0.0
foreach inst $joined {
  lassign [eco_centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set aim [list [expr {$sum_x / [llength $joined]}] [expr {$sum_y / [llength $joined]}]]
set best ""
dict for {cluster insts} $clusters {
  set nors {}
  set invs {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    if {![eco_free $inst]} continue
    switch -glob [[$inst getMaster] getName] {
      NOR2x* { lappend nors $inst }
      INVx* { lappend invs $inst }
    }
  }
  if {[llength $nors] < 2 || [llength $invs] < 1} continue
  set cx 0.0
  set cy 0.0
  foreach inst $insts {
    lassign [eco_centre $inst] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set distance [expr {hypot($cx / [llength $insts] - [lindex $aim 0], $cy / [llength $insts] - [lindex $aim 1]) / $dbu}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set chosen $cluster
    lassign $nors nor_a nor_b
    set inverter [lindex $invs 0]
  }
}
if {$best eq ""} {
  eco_error "no spare cluster has two free NOR2 and a free inverter"
}
puts [format "eco: cluster %s_%s, %.1f um from the middle of the joined cells" $spare_prefix $chosen $best]
foreach inst [concat $joined [list $nor_a $inverter $nor_b]] {
  lassign [eco_centre $inst] x y
  puts [format "eco:   %-36s %-22s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# routing as the flow set it
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6
global_route -start_incremental

# Free the spares' inputs from the tie net, then wire the refused START:
#   start_busy = NOR2(~start_write, ~busy)  = start_write & busy
#   start_busy_n = INV(start_busy)
#   start_ignored = NOR2(start_busy_n, ~wdata[0]) = start_write & busy & wdata[0]
# The spares and their tie nets are marked do-not-touch, which also bars new connections:
# lifted for the edit and set again after it.
set changed [dict create]
set tie_nets {}
foreach inst [list $nor_a $inverter $nor_b] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      dict set changed [$tie getName] $tie
      lappend tie_nets $tie
      $tie setDoNotTouch 0
      $iterm disconnect
    }
  }
}
set start_busy [odb::dbNet_create $block eco1_start_busy]
set start_busy_n [odb::dbNet_create $block eco1_start_busy_n]
set start_ignored [odb::dbNet_create $block eco1_start_ignored]
foreach {inst pin net} [list \
    $nor_a A $start_write_n  $nor_a B $busy_n  $nor_a Y $start_busy \
    $inverter A $start_busy  $inverter Y $start_busy_n \
    $nor_b A $start_busy_n  $nor_b B $wdata0_n  $nor_b Y $start_ignored] {
  [eco_pin $inst $pin] connect $net
  dict set changed [$net getName] $net
}
$target disconnect
[eco_pin $next_state [[$target getMTerm] getName]] connect $start_ignored
foreach inst [list $nor_a $inverter $nor_b] {
  $inst setDoNotTouch 1
}
foreach tie $tie_nets {
  $tie setDoNotTouch 1
}
dict set changed [$hold_net getName] $hold_net

# Each net whose pins changed is routed again; the rest keep their wires.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: net $name is routed again"
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    error "eco: net $name has no wires after detailed routing"
  }
}

# supplies, parasitics and the new path at SS
global_connect
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]
report_checks -path_delay max -through [get_pins [$nor_b getName]/Y] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/eco_path_setup_ss.txt
report_checks -path_delay min -through [get_pins [$nor_b getName]/Y] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/eco_path_hold_ss.txt

# The netlist leaves out the cells without logic, as the flow's final netlist does.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
write_db $::env(LAYOUT_OUT)
