# Synthesis at the slow corner (SS, 0.63 V, 100 C) for either level of Klondike-DWP.
#
#   gatesyn tools/synth.tcl TOP FILELIST SDC OUTDIR [LIBERTY ..]
#
# FILELIST holds the RTL, one file a line. Extra Liberty files (a hardened channel's view at
# the top) are read after the kit's and become black boxes.

lassign $argv top file_list sdc_file out_dir
set extra_libs [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count 8

# libraries: every Vt of the slow corner, then the macros
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
foreach lib $extra_libs {
  read_liberty $lib
}

# wires as the layout will see them
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# The kit's bars, plus the plain flops without a scan twin, since layout swaps each flop for
# its SDFH or SDFL twin (SDF* and ICG* stay barred until then). DFFASRHQNx1 stays free: only
# an asynchronous reset in the RTL maps to it, and such flops stay off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Registers pair by name with the RTL, for the signoff checks against it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend files $line
  }
}
close $list
read_rtl -top $top {*}$files

read_sdc -read_dir /opt/signoff $sdc_file

# Every register sits behind one stage gate, the always-open one included, so that gated
# and free branches of the clock tree stay balanced: keep all instantiated gates.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "keeping [llength $gates] clock gates"
set_dont_touch $gates

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
