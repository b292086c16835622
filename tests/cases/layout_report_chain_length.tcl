# deliberate fault: chain 5 leaves its last 20 flops out, so it is 2.4% shorter than the others
set block [ord::get_db_block]

# scan input net behind a scan flop, through buffers
proc link_source {net} {
    while {1} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
}

set buffer [$block findInst scan_out_buffer_5]
set flop [link_source [[$buffer findITerm A] getNet]]
for {set count 0} {$count < 20} {incr count} {
    set flop [link_source [[$flop findITerm SI] getNet]]
}
set input [$buffer findITerm A]
odb::dbITerm_disconnect $input
odb::dbITerm_connect $input [[$flop findITerm QN] getNet]
puts "layout_report_chain_length: scan_out\[5\] now follows [$flop getName]"
