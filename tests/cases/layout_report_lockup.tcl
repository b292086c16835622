# deliberate fault: removes the first lockup latch of chain 0 and joins its input straight to the next flop
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0_0]
set input_net [[$latch findITerm D] getNet]
set output_net [[$latch findITerm Q] getNet]
foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $latch} continue
    odb::dbITerm_disconnect $iterm
    odb::dbITerm_connect $iterm $input_net
}
odb::dbInst_destroy $latch
odb::dbNet_destroy $output_net
puts "layout_report_lockup: removed scan_lockup_0_0"
