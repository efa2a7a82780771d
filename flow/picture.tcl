# Picture of the channel from its DEF: cells, macros, pins and wires, without the power grid

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set height [expr {[[$block getBBox] getDY] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 900.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(LAYOUT_IMAGE)
