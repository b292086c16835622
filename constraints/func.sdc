# functional mode
set core_period 888.9
set register_period 5000.0
set tap_period 20000.0
set core_clocks_in_phase 0
set resets_are_data 0

# scan and test logic off
set_case_analysis 0 [get_ports test_mode]
# scan and test logic off
set_case_analysis 0 [get_ports scan_en]
