# Supply grid of cse_top. VDD and VSS come down from bumps on a 50 um grid
# over the whole die, VSS 25 um from VDD. M9 straps run under each bump
# column and M8 straps across them. M7 straps cross the slices, whose M6
# supply pins they join, and the band and column, where M5 and M6 straps
# feed the rails. The memories' M4 rails join M5.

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
# Each slice draws about 72 mA through the M7 straps over it, which come as
# pairs every 5.4 um (the widest M7 that the width table allows is 0.544 um).
# M8 and M9 are 0.4 ohm a square, so the lateral runs to the bumps decide the
# drop. With one 1.6 um M9 strap a bump and M8 straps of each net every 25 um
# the slices saw 2.3% (run I8). M8 now has a strap of each net every 12.5 um,
# and each bump sits on three 2.0 um M9 straps across its 16 um pad (the
# grid generator drops a strap 2 um from its neighbour, so they are 5 um apart).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 12.5 -offset 6.25 -nets VSS
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 12.5 -offset 12.5 -nets VDD
# The bumps' columns: VSS from 12.5 um, VDD from 37.5 um, every 50 um. The
# straps reach the die's edges so that the outer rows' pads land on them.
foreach {net centre} {VSS 12.5 VDD 37.5} {
  foreach shift {-5.0 0.0 5.0} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50 -offset [expr {$centre + $shift}] \
      -nets $net -extend_to_boundary
  }
}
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
