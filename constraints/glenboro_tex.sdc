# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $register_period [get_ports cfg_clk]
create_clock -name tap_tck -period $tap_period [get_ports tap_tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports axi_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]
set tap [at_mean_arrival tap_tck]

# A port gets the specification's budget, and never less than 40% of its
# clock's period, which binds in shift mode where the clocks are slowed.
proc budget {clock {least 0.0}} {
    expr {max($least, 0.4 * [get_property [get_clocks $clock] period])}
}

# pixel request
set_input_delay {*}$core -max [budget clk 355] [get_ports {req_valid req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$core -max [budget clk 400] [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# pixel result
set_output_delay {*}$core -max [budget clk 400] [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]
set_input_delay {*}$core -max [budget clk 355] [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# axi read address
set address_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst*}]
set_output_delay {*}$core -max [budget clk 445] $address_outputs
set_output_delay {*}$core -min 0 $address_outputs
set_input_delay {*}$core -max [budget clk 485] [get_ports axi_arready]
set_input_delay {*}$core -min 0 [get_ports axi_arready]

# axi read data
set data_inputs [get_ports {axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set_input_delay {*}$core -max [budget clk 485] $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max [budget clk 445] [get_ports axi_rready]
set_output_delay {*}$core -min 0 [get_ports axi_rready]

# test ports
set_input_delay {*}$core -max [budget clk] [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max [budget clk] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# register port
set_input_delay {*}$register -max [budget cfg_clk] [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$register -max [budget cfg_clk] [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {cfg_ack cfg_rdata*}]

# tap
# The instruction, start and zero_only registers and tap_tdo work on the
# falling edge, so their paths to and from the rising-edge registers are timed
# over half a tap_tck period, with no exception.
set_input_delay {*}$tap -max [budget tap_tck] [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max [budget tap_tck] [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]

# resets
if {$resets_are_data} {
    set_input_delay {*}$core -max [budget clk] [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$register -max [budget cfg_clk] [get_ports cfg_rst_n]
    set_input_delay {*}$register -min 0 [get_ports cfg_rst_n]
} else {
    # rst_n and cfg_rst_n are asynchronous and reach the core only through
    # their two-stage synchronizers, so they are bounded to one core period.
    # The zero input delay only gives the bound a start.
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
    set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
    set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
}
# tap_trst_n clears the TAP asynchronously, as IEEE 1149.1 asks. Its release
# has no clock relation to tap_tck, so it is bounded to one core period.
set_input_delay 0 -clock tap_tck [get_ports tap_trst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# core clock and register port clock crossings
if {!$core_clocks_in_phase} {
    # clk and cfg_clk are asynchronous. Every path between them ends on a
    # synchronizer or on data held stable under a synchronized request, and
    # is bounded to one core period.
    set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_max_delay 888.9 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
}

# core clock and tck crossings
# tap_tck is asynchronous to clk in every mode. The BIST start, launched on the
# falling tap_tck edge, enters clk through a synchronizer, and the run choice
# beside it is taken only when the synchronized start rises. The run state
# returns as a two-bit Gray code, one synchronizer a bit, whose steps are at
# least one core period apart, so the bound of one core period on each path
# also keeps its bits in order at the TAP.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have typical views only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
