# deliberate fault: the hand-off shift constraints find the core clock's
# reference register through the sign-off's helper again
set path build/views/glenboro_tex_shift.sdc
if {[info exists ::env(CASE_SDC)]} { set path $::env(CASE_SDC) }
set channel [open $path]
set text [read $channel]
close $channel
if {![regsub {\nset core \[get_pins [^\n]*\n} $text "\nsource /opt/signoff/sdc.tcl\nset core \[at_mean_arrival clk\]\n" text]} {
    error "views_sdc_source: no reference pin of the core clock in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
