# hand-off views at one corner and in one mode, each in a session of its own
# so that no other corner's delays reach the timing model
source $::env(FLOW_VARS)
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views $::env(VIEWS)

switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "views: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# parasitics
# The kit has one set of extraction rules, so every corner's SPEF carries the
# same RC. The functional session writes it and the scan modes read it back.
set spef $views/glenboro_tex_$corner.spef
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
read_spef $spef

# timing model
# The constraints are read without the outside driving cell, because
# write_timing_model would count that cell's delay into every arc, clock
# included. The clock source latency is left out.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
write_timing_model -library_name glenboro_tex_$corner$suffix $views/glenboro_tex_$corner$suffix.lib

if {$mode ne "func"} {
    exit
}

# clock insertion
# Port budgets count from each clock's mean arrival at its registers, which
# the timing model gives only as a range.
set channel [open $views/glenboro_tex_${corner}_clocks.csv w]
puts $channel "clock,corner,mean_arrival_ps"
foreach clock {clk cfg_clk tap_tck} {
    puts $channel [format "%s,%s,%.1f" $clock $corner [mean_clock_arrival $clock]]
}
close $channel

if {$corner ne "slow"} {
    exit
}

# netlist
write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}] $views/glenboro_tex.v

# bump sites
# The die's lower-left corner sits bump_x west and bump_y south of a VDD
# bump, and bumps of alternating nets follow at the pitch. Only bumps whose
# whole pad lies on the die are sites of the block.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set phase [expr {[info exists ::env(BUMP_PHASE)] ? $::env(BUMP_PHASE) : {20.424 11.160}}]
lassign $phase bump_x bump_y
set pitch 48.0
set pad 16.0
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set bumps {}
for {set column 0} {$bump_x + $pitch * $column + $pad / 2 <= $width} {incr column} {
    for {set row 0} {$bump_y + $pitch * $row + $pad / 2 <= $height} {incr row} {
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        lappend bumps [list $net [expr {$bump_x + $pitch * $column}] [expr {$bump_y + $pitch * $row}]]
    }
}
set ::bump_sites $bumps

# pin order
source [file join [file dirname [info script]] .. scripts pin_order.tcl]

# abstract
# The supply pins are the M9 straps of each net under the pads of that net's
# bumps, one port a bump. M1 to M8 are blocked over the whole die, and M9
# everywhere but at those pins.
set abstract $views/glenboro_tex.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set m9 [[[ord::get_db] getTech] findLayer M9]
set supply_pins {}
set open_area [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach net {VDD VSS} {
    set straps {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set ports {}
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        set pad_box [lmap value [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]] {
            expr {round($value * $units)}
        }]
        set rects {}
        foreach strap $straps {
            set left [expr {max([lindex $strap 0], [lindex $pad_box 0])}]
            set bottom [expr {max([lindex $strap 1], [lindex $pad_box 1])}]
            set right [expr {min([lindex $strap 2], [lindex $pad_box 2])}]
            set top [expr {min([lindex $strap 3], [lindex $pad_box 3])}]
            if {$left < $right && $bottom < $top} {
                lappend rects [list $left $bottom $right $top]
                set open_area [odb::subtractSet $open_area [odb::newSetFromRect $left $bottom $right $top]]
            }
        }
        if {![llength $rects]} {
            error "views: no $net strap on M9 under the $net bump at ($x, $y)"
        }
        lappend ports $rects
    }
    dict set supply_pins $net $ports
}

proc lef_rect {rect units} {
    format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr {double($value) / $units} }]
}

set lines {}
set channel [open $abstract]
set skip 0
while {[gets $channel line] >= 0} {
    if {[regexp {^  PIN (VDD|VSS)$} $line] || $line eq "  OBS"} {
        set skip 1
        continue
    }
    if {$skip} {
        if {[regexp {^  END( VDD| VSS)?$} $line]} { set skip 0 }
        continue
    }
    if {$line eq "END glenboro_tex"} {
        foreach net {VDD VSS} {
            lappend lines "  PIN $net" "    DIRECTION INOUT ;" "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
            foreach rects [dict get $supply_pins $net] {
                lappend lines "    PORT" "      LAYER M9 ;"
                foreach rect $rects { lappend lines "        [lef_rect $rect $units]" }
                lappend lines "    END"
            }
            lappend lines "  END $net"
        }
        lappend lines "  OBS"
        set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
            lappend lines "    LAYER $layer ;" "      [lef_rect $die_rect $units]"
        }
        lappend lines "    LAYER M9 ;"
        foreach rect [odb::getRectangles $open_area] {
            lappend lines "      [lef_rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $units]"
        }
        lappend lines "  END"
    }
    lappend lines $line
    if {[string match "  SIZE *" $line]} {
        lappend lines "  SYMMETRY Y ;"
    }
}
close $channel
set channel [open $views/glenboro_tex.lef w]
puts $channel [join $lines "\n"]
close $channel
file delete $abstract
