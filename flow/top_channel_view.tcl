# Channel partition views for the top: abstract LEF and a Liberty timing model of one corner
# (CHANNEL_VIEW_CORNER: SS, TT or FF). Each corner gets a session of its own, because with
# several corners loaded every view would take the slow corner's clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHANNEL_VIEW_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(CHANNEL_DB)

read_sdc $::env(CHANNEL_VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(CHANNEL_VIEW_DIR)
file mkdir $out
set name [string tolower $corner]
write_timing_model -library_name dwp_channel_$name -cell_name dwp_channel $out/dwp_channel_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/dwp_channel.lef
}
