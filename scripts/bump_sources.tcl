# usage: tclsh scripts/bump_sources.tcl DIE_WIDTH DIE_HEIGHT
# Prints the sign-off feed points of the bumps whose 16 um pads lie wholly on
# the block, at the phase of flow/power.tcl. Each pad covers two whole M9
# straps of its own net, fed at five points along each.
lassign $argv width height
set bump_x 20.424
set bump_y 11.160
set pitch 48.0
set pad 16.0

proc bumps {width height bump_x bump_y pitch pad} {
    set found {}
    for {set column 0} {$bump_x + $pitch * $column + $pad / 2 <= $width} {incr column} {
        for {set row 0} {$bump_y + $pitch * $row + $pad / 2 <= $height} {incr row} {
            set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            lappend found [list $net [expr {$bump_x + $pitch * $column}] [expr {$bump_y + $pitch * $row}]]
        }
    }
    return $found
}

# In MY a bump at block x lands at width - x. The columns are centred, so
# each mirrored bump must meet a bump of the same net at the same place.
set placed [bumps $width $height $bump_x $bump_y $pitch $pad]
foreach bump $placed {
    lassign $bump net x y
    set mirrored [format "%s %.3f %.3f" $net [expr {$width - $x}] $y]
    set match 0
    foreach other $placed {
        if {[format "%s %.3f %.3f" {*}$other] eq $mirrored} { set match 1 }
    }
    if {!$match} {
        puts stderr "bump_sources: the $net bump at ($x, $y) meets no $net bump in MY"
        exit 1
    }
}
if {[llength $placed] == 0} {
    puts stderr "bump_sources: no bump lies wholly on the die"
    exit 1
}

foreach net {VDD VSS} { set points($net) {} }
foreach bump $placed {
    lassign $bump net x y
    set straps [expr {$net eq "VDD" ? {-1.5 4.5} : {-4.5 1.5}}]
    foreach strap $straps {
        foreach offset {-6 -3 0 3 6} {
            lappend points($net) [format {["M9", %.3f, %.3f]} [expr {$x + $strap}] [expr {$y + $offset}]]
        }
    }
}
puts "# [llength $placed] bumps, the same set in R0 and MY"
foreach bump $placed {
    puts [format "# bump %s %.3f %.3f" {*}$bump]
}
puts "\[power\]"
foreach net {VDD VSS} {
    puts "sources.$net = \[[join $points($net) {, }]\]"
}
