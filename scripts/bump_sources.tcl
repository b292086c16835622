# usage: tclsh scripts/bump_sources.tcl DIE_WIDTH DIE_HEIGHT
# Prints the sign-off feed points of the bumps whose 16 um pads lie wholly
# on the block. Bump centres stand 24 um in from the origin at a 48 um pitch,
# VDD where the column and row indices add up to an even number. Each bump
# feeds its net's M9 strap, 3 um to the west (VDD) or east (VSS) of its
# centre, at three points under the pad.
lassign $argv width height
foreach net {VDD VSS} { set points($net) {} }
for {set column 0} {24 + 48 * $column + 8 <= $width} {incr column} {
    for {set row 0} {24 + 48 * $row + 8 <= $height} {incr row} {
        set x [expr {24 + 48 * $column}]
        set y [expr {24 + 48 * $row}]
        if {($column + $row) % 2 == 0} {
            set net VDD
            set strap [expr {$x - 3}]
        } else {
            set net VSS
            set strap [expr {$x + 3}]
        }
        foreach offset {-6 0 6} {
            lappend points($net) "\[\"M9\", $strap.0, [expr {$y + $offset}].0\]"
        }
    }
}
puts "\[power\]"
foreach net {VDD VSS} {
    puts "sources.$net = \[[join $points($net) {, }]\]"
}
