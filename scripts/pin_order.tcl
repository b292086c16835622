# Sourced by flow/views.tcl, which sets views and ::bump_sites. A pin's order
# counts from the west end of the north and south edges and from the north
# end of the west and east edges.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# signal pins
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "pin_order: [$bterm getName] has [llength $bpins] pin shapes"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {-$y}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [expr {-$y}]
    } else {
        error "pin_order: [$bterm getName] is not on the die's edge"
    }
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $edge $along [$bterm getName] $direction [[$box getTechLayer] getName] $x $y]
}

# table
set channel [open $views/glenboro_tex_pins.csv w]
puts $channel "pin,direction,edge,layer,x_um,y_um,order"
foreach edge {north west south east} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer $x $y $order]
        incr order
    }
}
set order 0
foreach bump $::bump_sites {
    lassign $bump net x y
    puts $channel [format "%s,inout,bump,M9,%.3f,%.3f,%d" $net $x $y $order]
    incr order
}
close $channel
puts "pin_order: [llength $rows] signal pins and [llength $::bump_sites] bump sites in $views/glenboro_tex_pins.csv"
