# scan shift mode
set core_period 10000.0
set register_period 10000.0
set tap_period 20000.0
set core_clocks_in_phase 1
set resets_are_data 1

# test mode, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan flops shift
set_case_analysis 1 [get_ports scan_en]
