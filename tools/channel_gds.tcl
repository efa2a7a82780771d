# GDS of the routed channel by the router's own writer: the kit's cell layouts, the SRAMs as
# empty cells, since the kit has no layout for them

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(LAYOUT_IN)
write_gds -tech $platform/KLayout/asap7.lyt \
  -cells [lmap vt {R L SL} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }] \
  -allow_empty {fake.*} \
  $::env(LAYOUT_GDS)
