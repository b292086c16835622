# placement and global routing of a functional ECO on the routed block:
# the imported cells are legalized with every other cell locked, the block
# is routed globally again, and only nets that lose their wires keep guides
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_import.odb eco_1_import.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set channel [open $::env(ECO_ADDED)]
set added {}
foreach name [split [string trim [read $channel]] \n] {
    dict set added $name 1
}
close $channel

proc unescaped {name} {
    string map {"\\\[" "\[" "\\\]" "\]"} $name
}

# legalization of the new cells only
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [unescaped [$inst getName]]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $added [unescaped [$inst getName]]]} { incr moved }
}
puts "eco: cells legalized $moved, cells locked [llength $locked]"

# area against the core
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "eco: utilization %.2f%% of the core (cells and macros %.1f um2)" \
    [expr {100.0 * $cell_area / $core_area}] [expr {$cell_area / 1e6}]]

# global routing of every net; the wired nets keep their wires
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

# A new cell sits on sites that only filler held when the block was routed,
# and the wires of other nets that pass over it on M1, V1 and M2 take the
# tracks that its pins need. The router cannot move wiring of a net that it
# does not route, so those nets lose their wires and are routed again.
set margin [expr {int(0.1 * [$block getDefUnits])}]
set victims [dict create]
set boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $added [unescaped [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
}
set grid 4000
set buckets [dict create]
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
        for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
            dict lappend buckets "$gx,$gy" $box
        }
    }
}
set low_layers {M1 V1 M2}
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unwired
        continue
    }
    set hit 0
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
            if {$layer ne "M1"} continue
        } else {
            set layer [[$shape getTechLayer] getName]
            if {[lsearch $low_layers $layer] < 0} continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid && !$hit} {incr gx} {
            for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid && !$hit} {incr gy} {
                if {![dict exists $buckets "$gx,$gy"]} continue
                foreach box [dict get $buckets "$gx,$gy"] {
                    lassign $box bx0 by0 bx1 by1
                    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} break
    }
    if {$hit} {
        dict set victims [$net getName] 1
        odb::dbWire_destroy $wire
    }
}
puts "eco: nets without wires after the import $unwired"
puts "eco: nets whose wires cross a new cell [dict size $victims]"

# only the unwired nets keep guides, so that the router routes only them
set routed 0
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr routed
        if {![llength [$net getGuides]]} { incr unguided }
    }
}
puts "eco: nets to route $routed"
if {$unguided} {
    error "eco: $unguided nets to route have no guides"
}

orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_2_place.sdc
