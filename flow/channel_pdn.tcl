# Channel power grid: M1/M2 rails, M5/M6 straps, supply pins on M6 for the top's M7 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails follow the rows; the straps cross the whole partition, the macros
# included, on a 2.7 um pitch (10 rows, 50 sites). The partition has 0.4% of static drop, and
# on a 5.4 um pitch the rails at row ends beside the macros dropped up to 0.6%.
# The M5 offset keeps every strap at least 0.35 um from the pin edge of each bank and of the
# mesh buffer. At an offset of 0.3 um a strap's via to the supply pins of banks 3 and 7 came
# within 39 nm of the signal wires ending at their pins (M4.S.2).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.89
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The reorder buffer draws about 8 mA in a 6 um wide macro, over twelve pairs of thin M4
# pins across its width. Its own M5 straps at 0.6 um meet each pin along its length; with one
# core strap across it the buffer dropped 2.2%, and with its straps at 1.2 um 0.42%. The small
# halo lets the core straps run close by, so that the rails beside it keep their vias. The straps are as narrow as the core's:
# at 0.216 um the kit's wide via rule applies, whose M4 plate takes the pin's 96 nm height,
# an even multiple of the minimum width that M4.W.3 forbids. The first strap stands 0.34 um
# clear of the pin edge.
define_pdn_grid -name register_file -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.18 -pitch 0.6 -offset 0.4
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}

# The banks and the mesh buffer have their supply pins on M4 across their width: the core's
# M5 straps pick them up.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
