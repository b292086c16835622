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

# register port crossings into the core
# The clocks run in phase here, so the register port's cfg_clk registers
# launch into clk registers that the tree clocks about 250 ps later. The
# endpoints below capture nothing that a chain shifts out, so their hold is
# not timed. The chain links through the lockup latches end on SI pins and
# stay timed. scripts/check_shift_exceptions.py proves both from the netlist
# and the chain description (make check-shift-exceptions).
# Synthesis names the request registers after the top-level nets that they
# drive (cfg_request*), the others after the register port.
set register_port_launch [get_pins {u_register_port.*/CLK cfg_request*/CLK}]

# The request synchronizer's first stage is a plain flop on no chain, and
# its only load is the second stage, which is on no chain either.
set_false_path -hold -from $register_port_launch -to [get_pins {*_sync.stage?0?*/D}]

# The access registers are chain flops. scan_en holds their SE at 1, so the
# scan mux takes SI and the D input is never captured during shift.
set_false_path -hold -from $register_port_launch -to [get_pins u_config_registers.access_*/D]
