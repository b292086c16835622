# deliberate fault: removes the pin axi_rvalid from the hand-off abstract
set path build/views/glenboro_tex.lef
if {[info exists ::env(CASE_LEF)]} { set path $::env(CASE_LEF) }
set channel [open $path]
set text [read $channel]
close $channel
if {![regsub {\n  PIN axi_rvalid\n.*?\n  END axi_rvalid\n} $text "\n" text]} {
    error "views_lef_pin: no pin axi_rvalid in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
