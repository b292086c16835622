# usage: FLOW_VARS=vars.tcl CHECK_ODB=placed.odb openroad -exit scripts/check_floorplan.tcl
source $::env(FLOW_VARS)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# die and core
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
puts [format "die %.3f x %.3f um, ratio %.4f" $die_width $die_height $ratio]
if {abs($ratio - 1.4) > 0.002} { fail [format "die ratio %.4f, not 1.4" $ratio] }
lassign $::env(DIE_AREA) x0 y0 x1 y1
if {abs(($x1 - $x0) / ($y1 - $y0) - 1.4) > 0.002} { fail "DIE_AREA $::env(DIE_AREA) is not 1.4 times wider than tall" }
foreach {side margin} [list \
    west [microns [expr {[$core xMin] - [$die xMin]}]] east [microns [expr {[$die xMax] - [$core xMax]}]] \
    south [microns [expr {[$core yMin] - [$die yMin]}]] north [microns [expr {[$die yMax] - [$core yMax]}]]] {
    set rows [expr {$margin / 0.27}]
    if {$rows < 2 || $rows > 10} { fail [format "core margin on the $side is %.2f um, not 2 to 10 rows" $margin] }
}

# utilization
# Standard cells with taps, without fill and decap, plus macros, over the core.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {![regexp {^TAPCELL} [$master getName]]} { incr cells }
    }
}
puts "cells without taps: $cells"
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" $cell_area $macro_area $core_area $utilization]
# The clock tree, hold buffers and repair add cells after placement: 5.7% of
# the placed cell area in run flow_first (14,103 to 14,903 um2). A placed
# database is judged by the routed utilization that this growth gives.
if {[llength [$block getNets]] > 0 && [[$block findNet clk] getWire] eq "NULL"} {
    set growth 0.057
} else {
    set growth 0.0
}
set projected [expr {100.0 * ($cell_area * (1.0 + $growth) + $macro_area) / $core_area}]
if {$growth > 0} { puts [format "routed utilization projected with %.1f%% growth: %.2f%%" [expr {100 * $growth}] $projected] }
if {abs($projected - 53.0) > 2.0} { fail [format "utilization %.2f%%, not 53%% within 2 points" $projected] }

# macros
set expected {
    {fakeram_256x64 u_luma_bank_0 MY west} {fakeram_256x64 u_luma_bank_1 MY west}
    {fakeram_256x64 u_luma_bank_2 R0 east} {fakeram_256x64 u_luma_bank_3 R0 east}
    {fakeram7_128x64 u_chroma_bank_0 MY south} {fakeram7_128x64 u_chroma_bank_1 R0 south}
    {fakeram7_128x64 u_chroma_bank_2 MY south} {fakeram7_128x64 u_chroma_bank_3 R0 south}
    {fakeregfile_64x64 u_queue_ram_0 MY centre} {fakeregfile_64x64 u_queue_ram_1 R0 centre}
}
set step [expr {2.16 + 0.001}]
set macros {}
set column_top [$core yMin]
foreach entry $expected {
    lassign $entry master_name part orientation where
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp "${part}\[./\]u_macro$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "no single $master_name for $part"
        continue
    }
    set inst [lindex $found 0]
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} { fail "$part is [$inst getOrient], not $orientation" }
    set west [microns [expr {[$box xMin] - [$core xMin]}]]
    set east [microns [expr {[$core xMax] - [$box xMax]}]]
    set south [microns [expr {[$box yMin] - [$core yMin]}]]
    switch $where {
        west { if {$west > 0.054} { fail "$part is not flush with the west core edge" } }
        east { if {$east > 0.054} { fail "$part is not flush with the east core edge" } }
        south { if {$south > $step} { fail "$part is not on the south core edge" } }
        centre {
            set offset [microns [expr {abs(([$box xMin] + [$box xMax]) - ([$core xMin] + [$core xMax])) / 2}]]
            if {$offset > [microns [$box getDX]] + 8.64} { fail "$part is not at the centre" }
        }
    }
    if {$where in {west east} && $part in {u_luma_bank_0 u_luma_bank_2} && $south > $step} {
        fail "$part does not start the column at the south core edge"
    }
    set column_top [expr {max($column_top, [$box yMax])}]
}

# keep-outs
# No standard cell within the flow's halo of a macro, and no macro in the
# north band, which carries fill data and results.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
if {$halo_x <= 0 || $halo_y <= 0} { fail "macro halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um" }
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x + 1 && [$box xMin] < [$keep xMax] + $halo_x - 1 &&
            [$box yMax] > [$keep yMin] - $halo_y + 1 && [$box yMin] < [$keep yMax] + $halo_y - 1} {
            if {$intruders < 10} { puts "[$inst getName] lies in the halo of [$macro getName]" }
            incr intruders
        }
    }
}
if {$intruders} { fail "$intruders cells in macro halos" }
set north_band [microns [expr {[$core yMax] - $column_top}]]
puts [format "north band free of macros: %.2f um" $north_band]
if {$north_band < 30.0} { fail [format "north band of %.2f um, not 30 um or more" $north_band] }

# pins
proc bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} { return [list $bterm] }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> index]} { lappend found [list $index $bterm] }
    }
    if {![llength $found]} { fail "no port $name" }
    lmap bit [lsort -integer -index 0 $found] { lindex $bit 1 }
}

proc pin_box {bterm} {
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    lindex $boxes 0
}

proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [pin_box $bterm]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# ports on an edge, in order along it
proc hold_order {edge names coordinate direction} {
    set previous ""
    set placed {}
    foreach name $names {
        foreach bterm [bits $name] {
            lappend placed [$bterm getName]
            if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
                fail "[$bterm getName] is not placed"
                continue
            }
            if {[edge_of $bterm] ne $edge} { fail "[$bterm getName] is on the [edge_of $bterm] edge, not $edge" }
            set box [pin_box $bterm]
            set position [expr {$coordinate eq "x" ? [$box xMin] : [$box yMin]}]
            if {$previous ne "" && ($position - $previous) * $direction <= 0} {
                fail "[$bterm getName] is out of order on the $edge edge"
            }
            set previous $position
        }
    }
    return $placed
}

set listed {}
lappend listed {*}[hold_order north {
    req_valid req_ready req_data
    axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize axi_arburst
    axi_rvalid axi_rready axi_rdata axi_rid axi_rresp axi_rlast
    res_valid res_ready res_data
} x 1]
set west_ports [hold_order west {
    cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata
    tap_tck tap_tms tap_tdi tap_tdo tap_trst_n
    clk rst_n
} y -1]
lappend listed {*}$west_ports
foreach name $west_ports {
    set box [pin_box [$block findBTerm $name]]
    if {[$box yMin] < $column_top + $halo_y} { fail "$name is beside the west luma column" }
}
set strip [expr {[$core dx] / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        lappend listed $name
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { fail "no port $name"; continue }
        if {[edge_of $bterm] ne "south"} { fail "$name is not on the south edge" }
        set box [pin_box $bterm]
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {int(($middle - [$core xMin]) / $strip) != $chain} { fail "$name is not in strip $chain" }
    }
}
foreach name {test_mode scan_en} {
    lappend listed $name
    if {[edge_of [$block findBTerm $name]] ne "south"} { fail "$name is not on the south edge" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} { fail "port [$bterm getName] has no planned edge" }
}

# routing layers
# Signals route on M1 to M7.
set tech [[ord::get_db] getTech]
if {$::env(MAX_ROUTING_LAYER) ne "M7"} { fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7" }
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} { fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)" }
set top [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} { fail "[$bterm getName] has a pin above M7" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top} { fail "net [$net getName] is routed above M7"; break }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
