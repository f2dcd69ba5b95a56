# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 holds the block's supply pins, where the chip's bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The logic band between the macro rows draws most of the current, so M5 to M7
# are twice as dense as the kit's stock grid. M8 and M9 spread the current of
# the chip's feed points, which stand tens of microns apart.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
set upper_spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $upper_strap_width -spacing $upper_spacing -pitch $upper_strap_pitch -offset 2.0
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing of the rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The fakerams bring VDD and VSS as M4 stripes across their width, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
