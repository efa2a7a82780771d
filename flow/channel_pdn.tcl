# Channel power grid: M1/M2 rails, M5/M6 straps, supply pins on M6 for the top's M7 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails follow the rows; the straps cross the whole partition, the macros
# included, on a 2.7 um pitch (10 rows, 50 sites). The partition has 0.4% of static drop, and
# on a 5.4 um pitch the rails at row ends beside the macros dropped up to 0.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The reorder buffer draws about 8 mA in a 6 um wide macro, over twelve pairs of thin M4
# pins across its width. Wide M5 straps at 1.2 um meet each pin near its middle; with one
# core strap across it the buffer dropped 2.2%. The small halo lets the core straps run
# close by, so that the rails beside it keep their vias.
define_pdn_grid -name register_file -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid register_file -layer M5 -width 0.216 -spacing 0.384 -pitch 1.2 -offset 0.232
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}

# The banks and the mesh buffer have their supply pins on M4 across their width: the core's
# M5 straps pick them up.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
