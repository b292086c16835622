# scan flop replacement
# Each DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en and SI tied low until the chains are stitched after placement.
# Flops stay plain where the chains must not go: every flop on tap_tck (the
# TAP), the first stage of each synchronizer, and both stages of the reset
# synchronizers. They are found by structure, from the clock port that
# reaches each flop and the sources of its D input, in which the static test
# ports (a reset synchronizer's bypass select) do not count.
set block [ord::get_db_block]
set db [ord::get_db]
set asynchronous_ports {rst_n cfg_rst_n tap_trst_n}
set static_ports {test_mode scan_en}

proc is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# the port at the root of a clock net, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength [input_iterms $driver]] == 1} {
            set net [[lindex [input_iterms $driver] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the ports and flops that drive a net through combinational cells
proc sources {net {depth 0}} {
    if {$net eq "NULL" || $depth > 6} { return {{other {}}} }
    set found {}
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_flop $driver]} {
            lappend found [list flop $driver]
        } elseif {[regexp {^TIE} [[$driver getMaster] getName]]} {
            continue
        } else {
            foreach input [input_iterms $driver] {
                lappend found {*}[sources [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    lappend flops $inst
    set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    set from($inst) [sources [[$inst findITerm D] getNet]]
}

# plain flops, to a fixed point since a reset synchronizer's second stage is
# known only once its first stage is
set plain {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst $flops {
        if {$inst in $plain} continue
        set keep [expr {$domain($inst) eq "tap_tck"}]
        if {!$keep && [llength $from($inst)]} {
            set keep 1
            set reset 0
            foreach source $from($inst) {
                lassign $source kind object
                if {$kind eq "port" && $object in $asynchronous_ports} {
                    set reset 1
                } elseif {$kind eq "port" && $object in $static_ports} {
                } elseif {$kind eq "flop" && $domain($object) ne $domain($inst)} {
                } elseif {$kind eq "flop" && [info exists reset_stage($object)]} {
                    set reset 1
                } else {
                    set keep 0
                }
            }
            if {$keep && $reset} { set reset_stage($inst) 1 }
        }
        if {$keep} {
            lappend plain $inst
            set changed 1
        }
    }
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_low [odb::dbNet_create $block scan_in_tie]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
odb::dbITerm_connect [$tie findITerm $tie_pin] $tie_low

set replaced 0
foreach inst $flops {
    if {$inst in $plain} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "no SDFHx${drive}_ASAP7_75t_$flavour" }
    # The scan flop has two more pins, so odb cannot swap the master in place:
    # the flop is rebuilt under its own name on its own nets.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { odb::dbITerm_connect [$scan_flop findITerm $pin] $net }
    }
    odb::dbITerm_connect [$scan_flop findITerm SE] $scan_enable
    odb::dbITerm_connect [$scan_flop findITerm SI] $tie_low
    incr replaced
}
puts "scan_replace: [llength $flops] flops, $replaced to SDFH, [llength $plain] kept plain ([array size reset_stage] reset synchronizer stages)"
foreach inst $plain {
    puts "scan_replace: plain [$inst getName] ($domain($inst))"
}

# one tie cell for each SI, as the stitching will replace them
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/$tie_cell/$tie_pin
