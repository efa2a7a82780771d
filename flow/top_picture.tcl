# Picture of the placed top: partitions, cells and pins, without the power grid

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_CHANNEL_VIEW)/dwp_channel.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set width [expr {[[$block getBBox] getDX] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1600.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  -display_option {Misc/Regions false} \
  $::env(LAYOUT_IMAGE)
