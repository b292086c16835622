# Post-route repair of slew and setup on the routed ECO by sizing and buffering. The
# drivers that it changes are legalized with every other cell locked, and the
# nets on their pins lose their wires and get guides, to be routed again.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_route.odb eco_3_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc read_extracted {odb name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    set script $::env(OBJECTS_DIR)/$name.tcl
    set file [open $script w]
    puts $file "read_db $odb"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $file "write_spef $spef"
    close $file
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

read_extracted $::env(RESULTS_DIR)/eco_3_route.odb eco_5_slew_before
puts "eco: before pins over their slew limit [sta::max_slew_violation_count]"

# cells and the pins of each net before the repair
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

repair_design -slew_margin 0 -cap_margin 0

# Setup on the same wiring: a new cone that starts from a net of the layout
# can run long (run eco_bist_backgrounds_2: -171 ps at SS into bist_active
# before any repair, -67 ps after flavor swaps alone). Cells of paths under
# the margin are sized or buffered here, where their nets are routed again
# below; flavors are left to flow/eco_timing.tcl, which guards hold.
puts -nonewline "eco: before setup repair, "
report_worst_slack -max -digits 2
repair_timing -setup -setup_margin 10 -skip_vt_swap -skip_crit_vt_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
puts -nonewline "eco: after setup repair, "
report_worst_slack -max -digits 2

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set released 0
set names {}
foreach inst $changed {
    lappend names [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr released
        }
    }
}
puts "eco: cells sized or added [llength $changed], nets on their pins [expr {$released}]"

# The wires of other nets on M1 and M2 over a changed cell take the tracks
# that its pins need, so those nets are routed again too (as
# flow/eco_release.py does for the ECO's cells).
set margin [expr {int(0.1 * [$block getDefUnits])}]
set boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc overlaps {x0 y0 x1 y1} {
    foreach box $::boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$item cget -layer] getName]
            }
            if {($layer eq "M1" || $layer eq "M2") && [overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        odb::dbWire_destroy $wire
        incr crossing
    }
}
puts "eco: nets whose wires cross a changed cell $crossing"
set channel [open $::env(RESULTS_DIR)/eco_5_slew.added w]
puts $channel [join $names \n]
close $channel

# guides for the nets without wires
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_5_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/eco_5_slew.odb
