# Supply grid of cse_top. VDD and VSS come down from bumps on a 50 um grid
# over the whole die: M9 and M8 straps run under each bump row and column,
# the two nets 25 um apart. M7 straps cross the slices, whose M6 supply
# pins they join, and the band and column, where M5 and M6 straps feed the
# rails. The memories' M4 rails join M5.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each slice draws about 72 mA through the M7 straps over it. With a pair of
# M7 straps every 10.8 um and one M8 strap of each net every 50 um the drop
# reached 3.9% at the slices (run F1), so the M7 pairs come every 5.4 um (the
# widest M7 that the width table allows is 0.544 um) and a second set of M8
# straps sits 25 um from the first. M9 keeps the bump positions.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50 -offset 12.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50 -offset 25.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the platform's pitch break the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the platform's pitch break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins under the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cse_slice \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Write-buffer banks and descriptor table
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
