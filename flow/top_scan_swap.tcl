# Scan flop swap at the top: every DFFHQN becomes the SDFH and every DFFLQN the SDFL of the
# same drive and Vt, with SE on scan_en. The flops with an asynchronous reset (DFFASRHQN: the
# rst_n synchronizer and the TAP controller) have no scan twin and stay off the chains. SI
# stays open until the chains are stitched.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]

set swapped 0
set kept {}
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge tail]} {
    if {[string match DFF* $master_name]} {
      lappend unknown "[$inst getName] ($master_name)"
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

# A flop of any other kind would break the chains' coverage.
if {[llength $unknown]} {
  error "scan swap: flops without a scan twin: [lrange $unknown 0 9]"
}
puts "scan swap: $swapped flops now SDFH or SDFL, [llength $kept] asynchronous-reset flops kept off the chains"
