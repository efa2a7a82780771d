# Congestion map of the top after global route, drawn by the open router's heat map
#
# The open router can't load the other router's segments (the narrow last gcell at the die's
# edges is cut differently, GRT-0263), so it routes the same placed netlist again with the
# same layers and adjustment; the overflow figures of record stay those of the flow's log.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_CHANNEL_VIEW)/dwp_channel.lef
read_def $::env(LAYOUT_DEF)

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 10 -verbose

set block [ord::get_db_block]
set width [expr {[[$block getBBox] getDX] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1600.0}] \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(LAYOUT_IMAGE)
