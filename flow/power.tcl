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
# Bumps stand at a 48 um pitch, VDD and VSS in a checkerboard. The block's
# origin sits 20.424 um west and 11.160 um south of a VDD bump, which centres
# five bump columns on the die and puts four rows 11 um in from the south and
# north edges. M8 and M9 carry no signals, so they are covered by a mesh of
# 1.8 um straps at a 6 um pitch for each net, 3 um apart, whose VDD straps
# run 1.5 um below and west of each bump centre and VSS straps 1.5 um above
# and east. Every 16 um pad then covers two whole M9 straps of either net, in
# R0 and in MY. M7 pairs at 12 um join the M6 straps to the M8 mesh.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set x_margin [expr {double([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / $units}]
set y_margin [expr {double([[$block getCoreArea] yMin] - [[$block getDieArea] yMin]) / $units}]
set bump_x 20.424
set bump_y 11.160
# pdngen's offset places the first strap's centre
proc strap_offset {centre margin pitch} {
    expr {fmod(fmod($centre - $margin, $pitch) + $pitch, $pitch)}
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.456 -pitch 12 \
    -offset [strap_offset [expr {$bump_x - 1.5}] $x_margin 12] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6 \
    -offset [strap_offset [expr {$bump_y - 1.5}] $y_margin 6] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6 \
    -offset [strap_offset [expr {$bump_x - 1.5}] $x_margin 6] -starts_with POWER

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
