# deliberate fault: the tap_tck port drives nothing, so no TAP register has a clock
set net [[[ord::get_db_block] findBTerm tap_tck] getNet]
foreach iterm [$net getITerms] {
    odb::dbITerm_disconnect $iterm
}
