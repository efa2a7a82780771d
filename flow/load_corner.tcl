# Liberty of one corner (SS, TT or FF): every Vt of the kit, and the SRAMs' only view

proc read_corner_libraries {tag {corner ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty {*}$scene $lib_dir/fakeram_256x64.lib
  read_liberty {*}$scene $lib_dir/fakeregfile_32x46.lib
}
