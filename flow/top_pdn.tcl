# Top power grid: M1/M2 rails and M5/M6 straps in the spine, M7 straps in the spine and, on the
# partitions' own 2.7 um pitch, over each partition, where they take up its M6 supply pins, and
# an M8/M9 mesh under the bumps
#
# The bumps stand on a 50 um pitch, VDD and VSS alternating in a checkerboard, centred on the
# die. The M8 and M9 straps of each net repeat every 10 um, a fifth of the bump pitch, VDD
# 2.5 um below or left of each bump row and column and VSS as far above or right of it, so that
# every 16 um bump pad lands on two straps of its own net in each direction. Mesh straps are
# 2.0 um, the widest the kit allows on M8 and M9.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch 50.0
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set bump_x0 [expr {($die_width - (floor($die_width / $bump_pitch) - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - (floor($die_height / $bump_pitch) - 1) * $bump_pitch) / 2.0}]
set mesh_pitch [expr {$bump_pitch / 5.0}]
set mesh_width 2.0

# Strap offsets count from the die's lower left to the strap's lower edge; VSS follows VDD
# at -spacing, so VDD sits below or left of each bump line and VSS above or right of it.
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set x_offset [expr {fmod($bump_x0 - $mesh_pitch / 4.0 - $mesh_width / 2.0 + $mesh_pitch, $mesh_pitch)}]
set y_offset [expr {fmod($bump_y0 - $mesh_pitch / 4.0 - $mesh_width / 2.0 + $mesh_pitch, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $y_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $x_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The via arrays above M6 are spread to the deck's cut spacing (V6 and V7 45 nm, V8 57 nm).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions. The top routes no signal over them, so M7 takes every net's strap on each 2.7 um
# of the partition's supply strap pitch. With one M7 strap every 10.8 um, the supply pins'
# M6 pieces between the straps carried most of the top's measured drop (run record "Top
# power grid"). These straps replace the spine's M7 over the partitions and end at their pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dwp_channel \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.3
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
