# Static drop of the grid at the workload power, on a placed database.
# usage: IR_ODB=... IR_POWER=flow/ir_cell_power.tsv IR_SOURCES=... IR_OUT=dir
#        openroad -exit scripts/ir_estimate.tcl
# Each cell draws the mean power of its master in the workload, each macro
# its specified figure on top, and each net is fed only at its bump points.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set supply 0.7
file mkdir $::env(IR_OUT)

# sheet resistances of the sign-off's analysis, ohms a square and a cut
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

set macro_mw {fakeram_256x64 2.5 fakeram7_128x64 1.8 fakeregfile_64x64 1.5}
set table [open $::env(IR_POWER)]
set watts [dict create]
set workload 0.0
set instances 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 3} { error "ir_estimate: unparsed line '$line'" }
    lassign $line master count mean
    dict set watts $master $mean
    if {![dict exists $macro_mw $master]} {
        set workload [expr {$workload + $count * $mean}]
        incr instances $count
    }
}
close $table
if {$instances == 0} { error "ir_estimate: no cell power in $::env(IR_POWER)" }

# A placed database has no clock tree or hold buffers yet, so the cells'
# power is scaled up to the workload's cell total. A master that the
# workload did not use draws the mean of a cell.
set cells {}
set placed 0.0
set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[dict exists $macro_mw $master]} continue
    if {[dict exists $watts $master]} {
        set power [dict get $watts $master]
    } else {
        lappend missing $master
        set power [expr {$workload / $instances}]
    }
    lappend cells $inst $power
    set placed [expr {$placed + $power}]
}
set scale [expr {$placed < $workload ? $workload / $placed : 1.0}]
set total 0.0
foreach {inst power} $cells {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$power * $scale}]
    set total [expr {$total + $power * $scale}]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} continue
    set power [expr {[dict get $watts $master] + [dict get $macro_mw $master] * 1e-3}]
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
}
set missing [lsort -unique $missing]
if {[llength $missing]} { puts "ir_estimate: [llength $missing] masters not in the workload, drawing a mean cell's power: [lrange $missing 0 9]" }
puts [format "ir_estimate: cells scaled by %.3f, %.1f mW drawn" $scale [expr {$total * 1e3}]]

foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0}]
}

# The bump points replace the block pins as the only feeds.
set channel [open $::env(IR_SOURCES)]
set sources [read $channel]
close $channel
set results {}
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = (\\\[.*\\\])" $sources -> points]} { error "ir_estimate: no sources for $net" }
    set points [string map {\[ "\{" \] "\}" , " " \" ""} $points]
    set points [lindex $points 0]
    set dbnet [$block findNet $net]
    set wire [odb::dbSWire_create $dbnet ROUTED]
    foreach port [$dbnet getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$dbnet getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    foreach point $points {
        lassign $point layer x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv

    set worst 0.0
    set where ""
    set csv [open $::env(IR_OUT)/$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop; set where "[lindex $fields 3], [lindex $fields 4]" }
    }
    close $csv
    if {$where eq ""} { error "ir_estimate: no voltage read for $net" }
    puts [format "ir_estimate: %s worst drop %.2f mV (%.2f%%) at (%s)" $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $where]
}
