set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [expr {0.054 * $units}]

# Macro origins sit on the site grid in x. In y they sit on a multiple of
# 2.16 um from the die's edge, which is both a row boundary (0.27 um) and an
# M4 track (0.048 um), so every M4 pin of the macro lands on a track.
set row_step [expr {2.16 * $units}]

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "expected one $master matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc place {inst x y orientation} {
    global core die site_width row_step units
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$die yMin] + ceil(($y - [$die yMin]) / $row_step) * $row_step}]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -orientation $orientation -exact
}

foreach bank {0 1 2 3} {
    set luma($bank) [find_macro fakeram_256x64 "u_luma_bank_$bank\[./\]u_macro$"]
    set chroma($bank) [find_macro fakeram7_128x64 "u_chroma_bank_$bank\[./\]u_macro$"]
}
foreach half {0 1} {
    set queue($half) [find_macro fakeregfile_64x64 "u_queue_ram_$half\[./\]u_macro$"]
}
set luma_width [[$luma(0) getMaster] getWidth]
set luma_height [[$luma(0) getMaster] getHeight]
set chroma_width [[$chroma(0) getMaster] getWidth]
set chroma_height [[$chroma(0) getMaster] getHeight]
set queue_width [[$queue(0) getMaster] getWidth]

# channels
# A luma channel takes the address registers, BIST muxes, read registers and
# hold buffers of the two banks whose pins face it, beside the chroma row.
# A chroma pair shares one channel for 2 x 138 pins: about 160 um2 of cells
# there (150 flops, 74 muxes and up to five hold buffers an input for each
# bank) fills 13 um of the row's 21.6 um height at 60% density.
# The queue pair needs less, since the fakeregfile has half the height.
set luma_channel [expr {8.64 * $units}]
set pair_channel [expr {12.96 * $units}]
set queue_channel [expr {8.64 * $units}]
set stack_gap [expr {4.32 * $units}]

# luma columns
# The west column holds the even word columns with its pins facing east (MY),
# the east column the odd ones facing west (R0), both flush with the core's
# south edge so that the north band stays free for fill data and results.
set west [$core xMin]
set east [expr {[$core xMax] - $luma_width}]
place $luma(0) $west [$core yMin] MY
place $luma(1) $west [expr {[$core yMin] + $luma_height}] MY
place $luma(2) $east [$core yMin] R0
place $luma(3) $east [expr {[$core yMin] + $luma_height}] R0

# chroma row
# Face-to-face pairs along the south edge between the luma columns.
set x [expr {$west + $luma_width + $luma_channel}]
place $chroma(0) $x [$core yMin] MY
place $chroma(1) [expr {$x + $chroma_width + $pair_channel}] [$core yMin] R0
set x [expr {$east - $luma_channel - $chroma_width}]
place $chroma(3) $x [$core yMin] R0
place $chroma(2) [expr {$x - $pair_channel - $chroma_width}] [$core yMin] MY

# queue pair
# Face to face above the chroma row at the centre, between the sequencer and
# the crossbar.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {[$core yMin] + $chroma_height + $stack_gap}]
place $queue(0) [expr {$centre - $queue_channel / 2 - $queue_width}] $y MY
place $queue(1) [expr {$centre + $queue_channel / 2}] $y R0
