# Scan flop swap: every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt, with
# SE on scan_en. Flops with an asynchronous set or reset have no scan twin and stay as they are.
# OpenDB refuses swapMaster between masters of different pin sets, so each flop is made anew
# under its own name and takes over the nets of the old one. SI stays open until the chains
# are stitched after the first global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]

set swapped 0
set asynchronous 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge tail]} {
    if {[string match DFFASR* $master_name]} {
      incr asynchronous
    } elseif {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF$edge$tail]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin SDF$edge$tail for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# A flop left without a scan twin would break the chains' coverage.
if {[llength $kept]} {
  error "scan swap: flops without a scan twin: [lrange $kept 0 9]"
}
puts "scan swap: $swapped flops now have scan, $asynchronous with an asynchronous reset stay off the chains"
