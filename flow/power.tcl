# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 and M2 rails on every row, M5 and M6 straps at 5.4 um as the kit's
# grid has them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# bump straps
# The bumps stand at a 48 um pitch, VDD and VSS in a checkerboard, with the
# block's origin at the phase that puts bump centres 24 um in from it. Under
# each bump row and column runs a VDD and VSS pair, 3 um either side of the
# centre, so a bump of either net lands on its own strap. Pairs also run
# halfway between the bumps to halve the spread on M8 and M9. M7 carries
# short straps under the M9 ones only to join M6 to M8.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set x_margin [expr {double([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / $units}]
set y_margin [expr {double([[$block getCoreArea] yMin] - [[$block getDieArea] yMin]) / $units}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.456 -pitch 24 -offset [expr {20.728 - $x_margin}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 24 -offset [expr {20.2 - $y_margin}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 24 -offset [expr {20.2 - $x_margin}] -starts_with POWER

# The kit's default via arrays break the cut spacing rules above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# The macros' supply pins run on M4 across their whole width: M5 straps over
# each macro pick them up and meet the M6 straps of the core grid.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} \
    -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
