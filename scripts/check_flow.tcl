# usage: FLOW_VARS=vars.tcl CHECK_ODB=placed.odb CHECK_SDC=flow.sdc openroad -exit scripts/check_flow.tcl
source $::env(FLOW_VARS)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

read_db $::env(CHECK_ODB)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# constraints
# Every get_* that finds nothing warns while the file is read, so the
# session's output is kept and searched.
sta::redirect_string_begin
set read_error [catch { read_sdc $::env(CHECK_SDC) } message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$read_error} { fail "the constraints do not read: $message" }
set unmatched [regexp -all -line {not found|matched no|no such|not exist} $sdc_log]
if {$unmatched} { fail "$unmatched constraint names match nothing" }

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> count]} {
    fail "$count unconstrained endpoints"
}
if {[regexp {There (?:is|are) (\d+) unclocked register} $setup_log -> count]} {
    fail "$count unclocked registers"
}

# macros
set core [$block getCoreArea]
set site [expr {round(0.054 * $units)}]
set row [expr {round(0.27 * $units)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
        fail "macro $name is off the placement grid"
    }
}
if {[llength $macros] != 10} { fail "[llength $macros] macros, not 10" }
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
sta::redirect_string_begin
set placement_error [catch { check_placement -verbose } message]
set placement_log [sta::redirect_string_end]
puts -nonewline $placement_log
if {$placement_error} { fail "check_placement: $message" }

# supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open < 10} { puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            incr open
        }
    }
}
if {$open} { fail "$open supply pins are not connected" }
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        fail "check_power_grid -net $net: $message"
    }
}

if {$failures} {
    puts "check_flow: $failures failures"
    exit 1
}
puts "check_flow: passed"
