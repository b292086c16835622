# deliberate fault: the first stage of the BIST start synchronizer becomes a scan flop at the end of chain 3
set block [ord::get_db_block]
set stage [$block findInst {u_memory_bist.u_start_sync.stage\[0\]$_DFF_P_}]
set buffer [$block findInst scan_out_buffer_3]
set last_net [[$buffer findITerm A] getNet]
set enable_net NULL
foreach iterm [$last_net getITerms] {
    if {[$iterm isOutputSignal]} { set enable_net [[[$iterm getInst] findITerm SE] getNet] }
}
set nets {}
foreach pin {D CLK QN} {
    lappend nets $pin [[$stage findITerm $pin] getNet]
}
set name [$stage getName]
set location [$stage getLocation]
odb::dbInst_destroy $stage
set stage [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
$stage setLocation {*}$location
$stage setPlacementStatus PLACED
foreach {pin net} $nets {
    odb::dbITerm_connect [$stage findITerm $pin] $net
}
odb::dbITerm_connect [$stage findITerm SE] $enable_net
odb::dbITerm_connect [$stage findITerm SI] $last_net
odb::dbITerm_disconnect [$buffer findITerm A]
odb::dbITerm_connect [$buffer findITerm A] [dict get $nets QN]
puts "layout_report_synchronizer_end: chain 3 ends on $name"
