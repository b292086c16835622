# implementation: functional clocks with the test ports left free, so that
# placement and repair also see the scan shift paths and the reset bypass
set core_period 888.9
set register_period 5000.0
set tap_period 20000.0
set core_clocks_in_phase 0
set resets_are_data 0
