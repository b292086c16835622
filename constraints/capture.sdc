# scan capture mode
set core_period 888.9
set register_period 5000.0
set tap_period 20000.0
set core_clocks_in_phase 0
set resets_are_data 1

# test mode, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan flops capture
set_case_analysis 0 [get_ports scan_en]
