# implementation: functional clocks with the test ports left free, so that
# placement and repair also see the scan shift paths and the reset bypass
set core_period 888.9
set register_period 5000.0
set tap_period 20000.0
set core_clocks_in_phase 0

# The resets are timed as data, as in capture mode, since with test_mode free
# they also reach the ports through the reset synchronizers' bypass.
set resets_are_data 1

# test_mode is set before the clocks start and holds in every mode, where each
# mode's constraints fix it by case analysis. It stays in the graph here only
# so that the reset bypass it selects is placed and repaired.
set_false_path -from [get_ports test_mode]
# scan_en is held by case analysis in every mode, at 1 in shift and at 0
# elsewhere, and the tester changes it only with the clocks stopped. Its net
# of 13,000 loads is bounded by the shift period rather than timed at speed,
# and has no hold check.
set_max_delay 10000.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
