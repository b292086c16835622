# The platform's clock wire model is 51 ohm/um; the tree is routed on M5 and
# above, which have 19.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# before or after the registers. Their clock pins leave the net here and join
# an earlier tap of the register tree after it is built (flow/cts_finish.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off the tree"
if {[llength $::macro_clock_pins] != 12} {
    error "cts_prepare: expected the 12 clock pins of the ten macros, found [llength $::macro_clock_pins]"
}
