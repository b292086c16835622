set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# a bus's bits from bit 0, or the single port
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} { return [list $port] }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> index]} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} { error "no port $name" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list [microns $origin] [microns $step]
}

# places ports in order from start along the edge, every pitch tracks
proc place_along {edge layer ports start pitch} {
    lassign [track_grid $layer] origin step
    set die [[ord::get_db_block] getDieArea]
    set position [expr {$origin + round(($start - $origin) / $step) * $step}]
    set layer_width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set length [expr {8 * $layer_width}]
    foreach port $ports {
        switch $edge {
            north { set location [list $position [microns [$die yMax]]] }
            south { set location [list $position [microns [$die yMin]]] }
            west  { set location [list [microns [$die xMin]] $position] }
        }
        if {$edge eq "west"} {
            set size [list $length $layer_width]
        } else {
            set size [list $layer_width $length]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch * $step}]
    }
}

# north edge
# The four wide interfaces, west to east, in their neighbours' order with bit 0
# at the west end of each bus, spread evenly over the core's width.
set north {}
foreach name {
    req_valid req_ready req_data
    axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize axi_arburst
    axi_rvalid axi_rready axi_rdata axi_rid axi_rresp axi_rlast
    res_valid res_ready res_data
} {
    lappend north {*}[port_bits $name]
}
lassign [track_grid M5] origin step
set span [expr {[microns [$core xMax]] - [microns [$core xMin]]}]
set north_pitch [expr {int($span / [llength $north] / $step)}]
set north_start [expr {([microns [$core xMin]] + [microns [$core xMax]] - ([llength $north] - 1) * $north_pitch * $step) / 2}]
place_along north M5 $north $north_start $north_pitch

# west edge
# Register port, TAP and the core clock and reset, north to south, in the band
# above the west luma column so that none has to route around the macros.
set west {}
foreach name {
    cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata
    tap_tck tap_tms tap_tdi tap_tdo tap_trst_n
    clk rst_n
} {
    lappend west {*}[port_bits $name]
}
set west_pitch 6
set west_start [expr {[microns [$core yMax]] - 2.0}]
place_along west M4 $west $west_start -$west_pitch

# south edge
# Chain i enters and leaves in strip i of 16 strips of equal width, and the
# test controls sit at the centre, nearest on average to every flop.
set strip [expr {$span / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    set left [expr {[microns [$core xMin]] + $chain * $strip}]
    place_along south M5 [list "scan_in\[$chain\]"] [expr {$left + $strip / 3}] 1
    place_along south M5 [list "scan_out\[$chain\]"] [expr {$left + 2 * $strip / 3}] 1
}
set centre [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
place_along south M5 {scan_en test_mode} [expr {$centre - 0.5}] 20

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the floorplan"
    }
}
