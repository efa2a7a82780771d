# Picture of a level's spare cells: cells and macros in outline, the spares highlighted, no wires
#
# Selection and highlighting need the GUI, so this runs as 'openroad -gui' with an offscreen
# display, and save_image then needs the area in full.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set count [select -type Inst -name "$::env(SPARE_PREFIX)_*" -highlight 0]
if {$count == 0} {
  error "spare picture: no cells named $::env(SPARE_PREFIX)_*"
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# the whole block, or the area given in um
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set box [$block getBBox]
set area [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
  set area $::env(LAYOUT_AREA)
}
lassign $area x0 y0 x1 y1
set width [expr {$::env(LAYOUT_WIDTH) + 0.0}]
save_image -resolution [expr {max($x1 - $x0, $y1 - $y0) / $width}] -area $area $::env(LAYOUT_IMAGE)
if {![file exists $::env(LAYOUT_IMAGE)]} {
  error "spare picture: no image written"
}
puts "spare picture: $count cells highlighted"
