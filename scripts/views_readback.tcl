# hand-off views of one corner, read back as the chip team reads them
set views $::env(READBACK_VIEWS)
set work $::env(READBACK_WORK)
set corner $::env(READBACK_CORNER)
lassign $::env(BUMP_PHASE) bump_x bump_y
set pitch 48.0
set pad 16.0
set platform $::env(FLOW_HOME)/platforms/asap7
set passed 0
set failed {}

proc result {ok item text} {
    global passed failed corner
    if {$ok} {
        incr passed
        puts "views_readback: $corner: pass $item: $text"
    } else {
        lappend failed $item
        puts "views_readback: $corner: FAIL $item: $text"
    }
}

proc finish {} {
    global passed failed corner
    puts "views_readback: $corner: $passed passed, [llength $failed] failed"
    exit [expr {[llength $failed] ? 1 : 0}]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc option {words name {default ""}} {
    set index [lsearch -exact $words $name]
    expr {$index < 0 ? $default : [lindex $words [expr {$index + 1}]]}
}

# plain SDC
# A hand-off SDC is read in an interpreter that knows the SDC commands and
# set, list and expr, and nothing else, so that a file that sources a script
# or calls a procedure fails at that line as it would in the chip team's
# tools. Each call is recorded, and a query gives its kind and patterns.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock create_voltage_area
    current_design current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins
    get_ports group_path sdc_version set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
    set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_level_shifter_strategy
    set_level_shifter_threshold set_load set_logic_dc set_logic_one set_logic_zero set_max_area
    set_max_capacitance set_max_delay set_max_dynamic_power set_max_fanout set_max_leakage_power
    set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
    set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
    set_resistance set_sense set_timing_derate set_units set_voltage set_wire_load_min_block_size
    set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}

proc sdc_call {command args} {
    global sdc_calls
    lappend sdc_calls [list $command {*}$args]
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
            incr index
        } elseif {[string index $word 0] ne "-"} {
            set patterns $word
        }
    }
    switch $command {
        get_ports { list PORTS $patterns [option $args -filter] }
        all_inputs { list PORTS * "direction == input" }
        all_outputs { list PORTS * "direction == output" }
        get_pins { list PINS $patterns }
        get_clocks { list CLOCK $patterns }
        all_clocks { list CLOCK * }
        default { if {[string match get_* $command]} { list OBJECTS $patterns } }
    }
}

proc read_plain_sdc {path} {
    global sdc_commands sdc_calls
    set sdc_calls {}
    set reader [interp create]
    foreach command [$reader eval {info commands}] {
        if {$command ni {set list expr}} { $reader hide $command }
    }
    foreach command $sdc_commands {
        $reader alias $command sdc_call $command
    }
    set number 0
    set first 1
    set command ""
    set fault ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        incr number
        if {$command eq ""} { set first $number }
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        if {[catch {$reader eval $command} message]} {
            regsub {^invalid command name "(.*)"$} $message {\1 is no SDC command} message
            set fault "[file tail $path] line $first: $message"
            break
        }
        set command ""
    }
    close $channel
    interp delete $reader
    if {$fault eq "" && [string trim $command] ne ""} {
        set fault "[file tail $path] line $first: command not complete at the end of the file"
    }
    if {$fault ne ""} { error $fault }
    return $sdc_calls
}

# files
set corner_files [list glenboro_tex_$corner.lib glenboro_tex_${corner}_shift.lib glenboro_tex_${corner}_capture.lib \
    glenboro_tex_$corner.spef glenboro_tex_${corner}_clocks.csv]
set shared_files {glenboro_tex.lef glenboro_tex.v glenboro_tex.gds glenboro_tex_pins.csv glenboro_tex_scan_chains.json
    glenboro_tex_func.sdc glenboro_tex_shift.sdc glenboro_tex_capture.sdc glenboro_tex_bist.sdc}
set missing {}
foreach name [concat $shared_files $corner_files] {
    if {![file exists $views/$name] || [file size $views/$name] == 0} { lappend missing $name }
}
result [expr {![llength $missing]}] files "[expr {[llength $shared_files] + [llength $corner_files]}] views, missing: [expr {[llength $missing] ? [join $missing {, }] : {none}}]"
if {"glenboro_tex.lef" in $missing} { finish }

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/glenboro_tex.lef
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster glenboro_tex]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    result 0 lef "no macro glenboro_tex in the LEF"
    finish
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set ratio [expr {double($width) / $height}]
result [expr {abs($ratio - 1.4) < 0.001}] outline [format "%.3f x %.3f um, ratio %.4f" \
    [expr {double($width) / $units}] [expr {double($height) / $units}] $ratio]
set symmetry [expr {[$master getSymmetryY] && ![$master getSymmetryX] && ![$master getSymmetryR90]}]
result $symmetry orientations "SYMMETRY [expr {[$master getSymmetryX] ? {X } : {}}][expr {[$master getSymmetryY] ? {Y } : {}}][expr {[$master getSymmetryR90] ? {R90} : {}}](R0 and MY only)"

# pin table against the abstract
set table {}
if {[file exists $views/glenboro_tex_pins.csv]} {
    set channel [open $views/glenboro_tex_pins.csv]
    gets $channel header
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] name direction edge layer x y order
        if {$edge ne "bump"} { dict set table $name [list $direction $edge $layer $x $y] }
    }
    close $channel
}

set lef_pins {}
set pin_faults {}
set supply {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        set port {}
        foreach box [$mpin getGeometry] {
            lappend port [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend shapes $port
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply $name $shapes
        continue
    }
    lappend lef_pins $name
    lassign [lindex $shapes 0 0] box_layer left bottom right top
    if {[llength $shapes] != 1 || [llength [lindex $shapes 0]] != 1} {
        lappend pin_faults "$name has [llength [join $shapes]] shapes"
        continue
    }
    if {$box_layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend pin_faults "$name is on $box_layer"
    }
    if {![dict size $table]} continue
    if {![dict exists $table $name]} {
        lappend pin_faults "$name is not in the pin table"
        continue
    }
    lassign [dict get $table $name] direction edge layer x y
    set centre_x [expr {($left + $right) / 2.0 / $units}]
    set centre_y [expr {($bottom + $top) / 2.0 / $units}]
    if {$box_layer ne $layer || abs($centre_x - $x) > 0.001 || abs($centre_y - $y) > 0.001} {
        lappend pin_faults "$name is $box_layer at ($centre_x, $centre_y), the table has $layer at ($x, $y)"
    } elseif {[string tolower [$mterm getIoType]] ne $direction} {
        lappend pin_faults "$name is [$mterm getIoType], the table has $direction"
    }
}
if {![dict size $table]} {
    lappend pin_faults "no pin table in the views"
}
foreach name [dict keys $table] {
    if {$name ni $lef_pins} { lappend pin_faults "$name of the pin table is missing from the LEF" }
}
result [expr {![llength $pin_faults]}] lef_pins "[llength $lef_pins] signal pins against [dict size $table] in the pin table[expr {[llength $pin_faults] ? {: } : {}}][join [lrange $pin_faults 0 9] {; }]"

# obstructions
set die_area [expr {double($width) * $height}]
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : 0.0}]
    dict set blocked $layer [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set supply_area 0.0
dict for {net net_ports} $supply {
    foreach port $net_ports {
        foreach shape $port {
            lassign $shape layer left bottom right top
            set supply_area [expr {$supply_area + double($right - $left) * ($top - $bottom)}]
        }
    }
}
set obstruction_faults {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    set area [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : 0.0}]
    if {abs($area - $die_area) > 1.0} { lappend obstruction_faults [format "%s blocks %.1f%% of the die" $layer [expr {100.0 * $area / $die_area}]] }
}
set area [expr {[dict exists $blocked M9] ? [dict get $blocked M9] : 0.0}]
if {abs($area + $supply_area - $die_area) > 1.0} {
    lappend obstruction_faults [format "M9 blocks %.1f%% of the die and its supply pins take %.1f%%" [expr {100.0 * $area / $die_area}] [expr {100.0 * $supply_area / $die_area}]]
}
result [expr {![llength $obstruction_faults]}] obstructions "M1 to M8 over the die, M9 outside the supply pins[expr {[llength $obstruction_faults] ? {: } : {}}][join $obstruction_faults {; }]"

# top level
# The top has the block's own ports, each wired straight to its pin, so the
# boundary is timed against the block's budgets alone.
set ports {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bits [expr {[dict exists $ports $bus bits] ? [dict get $ports $bus bits] : {}}]
        dict set ports $bus direction $direction
        dict set ports $bus bits [linsert $bits end $bit]
    } else {
        dict set ports $name direction $direction
        dict set ports $name bits {}
    }
}
set declarations {}
set connections {}
dict for {name port} $ports {
    set bits [dict get $port bits]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $port direction] $range$name"
    lappend connections "    .$name\($name\)"
}
set top $work/glenboro_tex_top_$corner.v
set channel [open $top w]
puts $channel "module glenboro_tex_top ("
puts $channel "[join $declarations ",\n"]\n);"
puts $channel "  glenboro_tex u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $channel

read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[dict get {slow SS typical TT fast FF} $corner]_nldm_220122.lib.gz
set timed [expr {[file exists $views/glenboro_tex_$corner.lib] && [file exists $views/glenboro_tex_${corner}_clocks.csv]
    && [file exists $views/glenboro_tex_func.sdc]}]
if {[file exists $views/glenboro_tex_$corner.lib]} {
    read_liberty $views/glenboro_tex_$corner.lib
}
read_verilog $top
link_design glenboro_tex_top

# placement at the bump phase
# The chip's bumps stand at a 48 um pitch with VDD where the column and row
# add up to an even number. The block's outline is placed so that its
# lower-left corner sits bump_x west and bump_y south of a VDD bump.
set block [ord::get_db_block]
set die_x [expr {round(480.0 * $units)}]
set die_y [expr {round(384.0 * $units)}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
set anchor_x [expr {round((24.0 + 2 * $pitch - $bump_x) * $units)}]
set anchor_y [expr {round((24.0 + 2 * $pitch - $bump_y) * $units)}]
set inst [$block findInst u_block]

proc chip_bumps {block units pitch} {
    set found {}
    set die [$block getDieArea]
    for {set column 0} {24.0 + $pitch * $column < [$die xMax] / double($units)} {incr column} {
        for {set row 0} {24.0 + $pitch * $row < [$die yMax] / double($units)} {incr row} {
            lappend found [list [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}] \
                [expr {round((24.0 + $pitch * $column) * $units)}] [expr {round((24.0 + $pitch * $row) * $units)}]]
        }
    }
    return $found
}

proc inside {rect outer} {
    lassign $rect left bottom right top
    lassign $outer outer_left outer_bottom outer_right outer_top
    expr {$left >= $outer_left && $bottom >= $outer_bottom && $right <= $outer_right && $top <= $outer_top}
}

proc overlaps {rect outer} {
    lassign $rect left bottom right top
    lassign $outer outer_left outer_bottom outer_right outer_top
    expr {$left < $outer_right && $right > $outer_left && $bottom < $outer_top && $top > $outer_bottom}
}

set half_pad [expr {round($pad / 2 * $units)}]
foreach orientation {R0 MY} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus FIRM
    set bbox [$inst getBBox]
    set outline [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]

    # supply pins in chip coordinates
    set pins {}
    dict for {net net_ports} $supply {
        foreach port $net_ports {
            foreach shape $port {
                lassign $shape layer left bottom right top
                if {$orientation eq "MY"} {
                    lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
                }
                lappend pins [list $net $layer [expr {$left + $anchor_x}] [expr {$bottom + $anchor_y}] [expr {$right + $anchor_x}] [expr {$top + $anchor_y}]]
            }
        }
    }

    set faults {}
    set landed 0
    set covered {}
    foreach bump [chip_bumps $block $units $pitch] {
        lassign $bump net x y
        set pad_box [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
        if {![inside $pad_box $outline]} continue
        incr landed
        set own 0
        foreach pin $pins {
            lassign $pin pin_net layer
            set rect [lrange $pin 2 5]
            if {$pin_net eq $net && [inside $rect $pad_box]} {
                incr own
                lappend covered $pin
            } elseif {$pin_net ne $net && [overlaps $rect $pad_box]} {
                lappend faults [format "%s pin under the %s bump at (%.3f, %.3f)" $pin_net $net [expr {double($x) / $units}] [expr {double($y) / $units}]]
            }
        }
        if {!$own} {
            lappend faults [format "no %s pin under the %s bump at (%.3f, %.3f)" $net $net [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
    }
    foreach pin $pins {
        lassign $pin net layer
        if {$layer ne "M9"} {
            lappend faults "$net has a pin on $layer"
        } elseif {$pin ni $covered} {
            lappend faults [format "%s pin at (%.3f, %.3f) lies under no %s bump" $net \
                [expr {double([lindex $pin 2]) / $units}] [expr {double([lindex $pin 3]) / $units}] $net]
        }
    }
    set unique [lsort -unique $faults]
    set kinds {}
    foreach {label pattern} {"under a bump of the other net" "* pin under the *" "bumps without a pin of their net" "no * pin under*" "under no bump of their net" "*lies under no*" "off M9" "*has a pin on*"} {
        set count [llength [lsearch -all $unique $pattern]]
        if {$count} { lappend kinds "$count $label" }
    }
    result [expr {$landed > 0 && ![llength $unique]}] bumps_$orientation "[llength $pins] supply pin shapes, $landed bumps wholly on the block[expr {[llength $unique] ? ": [join $kinds {, }]; [lindex $unique 0]" : {}}]"

    # bus order as the neighbours see it
    set first [$inst findITerm {req_data[0]}]
    set last [$inst findITerm {req_data[63]}]
    if {$first ne "NULL" && $last ne "NULL"} {
        set west_bit [expr {[[$first getBBox] xMin] < [[$last getBBox] xMin] ? 0 : 63}]
        puts "views_readback: $corner: note: in $orientation req_data\[$west_bit\] is the west end of its bus"
    }
}

if {!$timed} {
    result 0 budgets "no timing model, clock insertion table or functional constraints for $corner"
} else {
    # budgets from the block's constraints
    set recorded {}
    set periods {}
    set timing_faults {}
    if {[catch {read_plain_sdc $views/glenboro_tex_func.sdc} calls]} {
        lappend timing_faults $calls
        set calls {}
    }
    foreach call $calls {
        set words [lassign $call command]
        switch $command {
            create_clock { dict set periods [option $words -name] [option $words -period] }
            set_input_delay { lappend recorded [list input {*}$words] }
            set_output_delay { lappend recorded [list output {*}$words] }
            set_driving_cell { lappend recorded [list driver {*}$words] }
            set_load { lappend recorded [list load {*}$words] }
            set_clock_uncertainty { lappend recorded [list uncertainty {*}$words] }
        }
    }

    # clock insertion from the views
    set arrival {}
    set channel [open $views/glenboro_tex_${corner}_clocks.csv]
    gets $channel header
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] clock clock_corner mean
        dict set arrival $clock $mean
    }
    close $channel

    # The clocks are propagated, so that each reaches the block's pin at 0.
    # As ideal clocks, OpenSTA would put the pin ahead of the ideal edge by
    # the model's clock tree path, the least for setup and the most for hold.
    foreach {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]

    proc objects {words} {
        set object [lindex $words end]
        if {[lindex $object 0] ne "PORTS"} { return {} }
        lassign $object kind patterns filter
        if {$filter ne ""} {
            return [get_ports -quiet -filter $filter $patterns]
        }
        return [get_ports -quiet $patterns]
    }

    set groups {}
    foreach entry $recorded {
        set kind [lindex $entry 0]
        set words [lrange $entry 1 end]
        switch $kind {
            uncertainty {
                set side [expr {"-setup" in $words ? "-setup" : "-hold"}]
                set_clock_uncertainty $side [lindex $words 1] [all_clocks]
            }
            driver {
                # The model was written with a sharp clock at each clock
                # pin, so the clock ports get no driving cell.
                set driven {}
                foreach port [objects $words] {
                    if {[get_name $port] ni [dict keys $periods]} { lappend driven $port }
                }
                set_driving_cell -lib_cell [option $words -lib_cell] -pin [option $words -pin] $driven
            }
            load {
                set_load [lindex $words 0] [objects $words]
            }
            input - output {
                set clock [option $words -clock]
                set targets [objects $words]
                if {!("-max" in $words || "-min" in $words)} continue
                set side [expr {"-max" in $words ? "-max" : "-min"}]
                set budget [option $words $side]
                set mean [dict get $arrival $clock]
                if {$kind eq "input"} {
                    set_input_delay -clock $clock $side [expr {$mean + $budget}] $targets
                } else {
                    set_output_delay -clock $clock $side [expr {$budget - $mean}] $targets
                }
                if {$side eq "-max"} {
                    dict set groups [lindex $words end 1] [list $kind $clock $budget $targets]
                }
            }
        }
    }

    # boundary slack
    file delete $work/paths_$corner.txt
    puts [format "views_readback: %s: %-44s %-6s %-7s %8s %10s %10s" $corner "ports" "kind" "clock" "budget" "setup ps" "hold ps"]
    dict for {patterns group} $groups {
        lassign $group kind clock budget targets
        if {![llength $targets]} {
            lappend timing_faults "no port matches $patterns"
            continue
        }
        set side [expr {$kind eq "input" ? "-from" : "-to"}]
        set slack {}
        foreach delay {max min} {
            set paths [find_timing_paths $side $targets -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                dict set slack $delay ""
                lappend timing_faults "no $delay path [string range $side 1 end] $patterns"
                continue
            }
            set value [get_property [lindex $paths 0] slack]
        report_checks $side $targets -path_delay $delay -format full_clock_expanded -digits 1 >> $work/paths_$corner.txt
            dict set slack $delay $value
            if {$value < 0} { lappend timing_faults [format "%s %s slack %.1f ps" $patterns $delay $value] }
        }
        puts [format "views_readback: %s: %-44s %-6s %-7s %8.1f %10s %10s" $corner [string range $patterns 0 43] $kind $clock $budget \
            [expr {[dict get $slack max] eq "" ? "none" : [format %.1f [dict get $slack max]]}] \
            [expr {[dict get $slack min] eq "" ? "none" : [format %.1f [dict get $slack min]]}]]
    }
    result [expr {[dict size $groups] > 0 && ![llength $timing_faults]}] budgets "[dict size $groups] port groups of the functional constraints, clocks from their mean arrival[expr {[llength $timing_faults] ? {: } : {}}][join $timing_faults {; }]"

    # clock insertion in the model
    set liberty [read_text $views/glenboro_tex_$corner.lib]
    set model_pins [lsort -unique [lmap {match name} [regexp -all -inline {pin\("([^"]+)"\)} $liberty] { set name }]]
    set agree [expr {$model_pins eq [lsort [concat $lef_pins [dict keys $supply]]]}]
    result $agree model_pins "[llength $model_pins] pins in the timing model, [expr {$agree ? {the same as} : {not}}] the abstract's"
    set insertion {}
    foreach clock [dict keys $periods] {
        if {[regexp "pin\\(\"$clock\"\\) \{(.*?)\n    \}" $liberty -> body]} {
            set values [regexp -all -inline {values\("([-0-9.]+)"\)} $body]
            lappend insertion [format "%s %.1f to %.1f ps (mean %s)" $clock [lindex $values 1] [lindex $values 5] [dict get $arrival $clock]]
        } else {
            lappend insertion "$clock has no clock tree path"
        }
    }
    result [expr {![string match "*no clock tree path*" $insertion]}] insertion [join $insertion "; "]
}

# scan-mode models
proc arcs {path} {
    set found {}
    set pin ""
    set arc {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name] || [regexp {^\s*timing\(\)} $line]} {
            if {[llength $arc]} { lappend found [join [list $pin {*}$arc] " "] }
            set arc {}
            if {[info exists name]} { set pin $name; unset name }
            if {[regexp {timing\(\)} $line]} { set arc {"" ""} }
        } elseif {[llength $arc] && [regexp {related_pin : "([^"]+)"} $line -> related]} {
            lset arc 0 $related
        } elseif {[llength $arc] && [regexp {timing_type : (\S+);} $line -> type]} {
            lset arc 1 $type
        }
    }
    if {[llength $arc]} { lappend found [join [list $pin {*}$arc] " "] }
    close $channel
    return [lsort -unique $found]
}
if {![file exists $views/glenboro_tex_$corner.lib]} {
    result 0 test_models "no functional model to compare with"
} else {
    set functional [arcs $views/glenboro_tex_$corner.lib]
    set summary {}
    set test_ok 1
    foreach mode {shift capture} {
        set path $views/glenboro_tex_${corner}_$mode.lib
        if {![file exists $path]} {
            set test_ok 0
            lappend summary "no $mode model"
            continue
        }
        read_liberty $path
        set own [arcs $path]
        set added {}
        foreach arc $own {
            if {$arc ni $functional} { lappend added $arc }
        }
        set dropped {}
        foreach arc $functional {
            if {$arc ni $own} { lappend dropped $arc }
        }
        if {![llength $added] && ![llength $dropped]} { set test_ok 0 }
        lappend summary "$mode [llength $own] arcs, [llength $added] not in func (such as [join [lrange $added 0 1] {, }]), [llength $dropped] of func's absent"
    }
    result $test_ok test_models "func [llength $functional] arcs; [join $summary {; }]"
}

# parasitics
if {[file exists $views/glenboro_tex_$corner.spef]} {
    set channel [open $views/glenboro_tex_$corner.spef]
    set head [read $channel 2000]
    close $channel
    set named [regexp {\*DESIGN "glenboro_tex"} $head]
    result $named spef "glenboro_tex_$corner.spef [expr {$named ? {names} : {does not name}}] glenboro_tex"
}

if {$corner ne "slow"} { finish }

# netlist, chains, constraints and layout, once
foreach name {glenboro_tex.v glenboro_tex_scan_chains.json glenboro_tex_func.sdc glenboro_tex_shift.sdc
    glenboro_tex_capture.sdc glenboro_tex_bist.sdc glenboro_tex.gds} {
    if {$name in $missing} { finish }
}
set netlist [read_text $views/glenboro_tex.v]
set header ""
regexp {module glenboro_tex\s*\(([^;]*)\);} $netlist -> header
set netlist_ports [lsort [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header]]
set model_ports [lsort [dict keys $ports]]
set scan_flops [llength [regexp -all -inline {\mSDFH[A-Za-z0-9_]*} $netlist]]
result [expr {$netlist_ports eq $model_ports && $scan_flops > 0}] netlist "[llength $netlist_ports] ports, [expr {$netlist_ports eq $model_ports ? {the same as the abstract's} : {not the abstract's}}], $scan_flops scan flops"

set chains [read_text $views/glenboro_tex_scan_chains.json]
set chain_faults {}
set lengths [regexp -all -inline {"scan_in":\s*"(scan_in\[\d+\])",\s*"scan_out":\s*"(scan_out\[\d+\])",\s*"length":\s*(\d+)} $chains]
foreach {match scan_in scan_out length} $lengths {
    foreach pin [list $scan_in $scan_out] {
        if {$pin ni $lef_pins} { lappend chain_faults "$pin is no pin of the abstract" }
    }
}
set counts [lmap {match scan_in scan_out length} $lengths { set length }]
result [expr {[llength $counts] == 16 && ![llength $chain_faults]}] chains "[llength $counts] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops[expr {[llength $chain_faults] ? {: } : {}}][join $chain_faults {; }]"

# constraints as plain SDC
# Every budget must count from a register's clock pin, named literally, and
# each such register must be an instance of the hand-off netlist.
set sdc_faults {}
set references {}
foreach mode {func shift capture bist} {
    set name glenboro_tex_$mode.sdc
    if {[catch {read_plain_sdc $views/$name} calls]} {
        lappend sdc_faults $calls
        continue
    }
    set channel [open $views/$name]
    gets $channel header
    close $channel
    if {![string match "# generated by *" $header]} { lappend sdc_faults "$name does not open with its generated-by line" }
    set clocks {}
    set driven 0
    set unreferenced 0
    foreach call $calls {
        set words [lassign $call command]
        switch $command {
            create_clock { lappend clocks [option $words -name] }
            set_driving_cell { set driven 1 }
            set_input_delay - set_output_delay {
                if {!("-max" in $words || "-min" in $words)} continue
                set pin [option $words -reference_pin]
                if {[lindex $pin 0] ne "PINS"} {
                    incr unreferenced
                } else {
                    dict set references [lindex $pin 1] $mode
                }
            }
        }
    }
    if {[lsort $clocks] ne {cfg_clk clk tap_tck}} { lappend sdc_faults "$name creates the clocks [join [lsort $clocks] {, }]" }
    if {!$driven} { lappend sdc_faults "$name sets no driving cell" }
    if {$unreferenced} { lappend sdc_faults "$name has $unreferenced port budgets without a reference pin" }
}
dict for {pin mode} $references {
    set instance [file dirname $pin]
    if {[string first "\\$instance " $netlist] < 0 && [string first " $instance (" $netlist] < 0} {
        lappend sdc_faults "glenboro_tex_$mode.sdc refers to $pin, whose instance is not in the netlist"
    }
}
result [expr {![llength $sdc_faults]}] sdc "four modes read as plain SDC, with clocks, drivers and [dict size $references] reference pins in the netlist[expr {[llength $sdc_faults] ? ": [join $sdc_faults {; }]" : {}}]"
unset netlist

set channel [open $views/glenboro_tex.gds rb]
set head [read $channel 4]
close $channel
binary scan $head SS length record
result [expr {$length == 6 && $record == 2}] gds "glenboro_tex.gds [expr {$length == 6 && $record == 2 ? {opens with a GDSII header} : {is no GDSII stream}}], [file size $views/glenboro_tex.gds] bytes"

finish
