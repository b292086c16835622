include = "signoff/glenboro_tex.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/glenboro_tex/base/1_2_yosys.v"
odb = "build/flow/results/asap7/glenboro_tex/base/6_final.odb"
gds = "build/flow/results/asap7/glenboro_tex/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/glenboro_tex.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/glenboro_tex.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/glenboro_tex.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/glenboro_tex.sdc"]

# run-time copy of the kit view without internal power, so that each macro
# draws exactly its specified power
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "build/flow/macros/fakeram_256x64.lib", typical = "build/flow/macros/fakeram_256x64.lib", fast = "build/flow/macros/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

# run-time copy of the kit view without internal power, so that each macro
# draws exactly its specified power
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "build/flow/macros/fakeram7_128x64.lib", typical = "build/flow/macros/fakeram7_128x64.lib", fast = "build/flow/macros/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

# run-time copy of the kit view without internal power, so that each macro
# draws exactly its specified power
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/flow/macros/fakeregfile_64x64.lib", typical = "build/flow/macros/fakeregfile_64x64.lib", fast = "build/flow/macros/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# scan flops and chains are added after synthesis; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after global placement"

# coverage points that no input reaches
[[coverage.exclude]]
module = "config_registers"
text = ["default: begin"]
reason = "the access sequence's state register is reset to its start state and is only ever loaded with one of its eight named states, so the default arm for the eight unused codes is reached by no input"

[[coverage.exclude]]
module = "footprint"
text = ["if (new_1 && new_2) begin"]
reason = "texel 1's luma column or row is texel 0's plus one, or equal to it at a clamped edge, or 0 at a wrap seam, so its lower chroma neighbour is always one of texel 0's two neighbours in every format, siting and addressing mode, and the first three candidates are never all distinct"

# bumps of the fixed phase whose whole 16 um pad lies on the die, from
# tclsh scripts/bump_sources.tcl 232.848 166.32
[power]
sources.VDD = [["M9", 18.924, 5.160], ["M9", 18.924, 8.160], ["M9", 18.924, 11.160], ["M9", 18.924, 14.160], ["M9", 18.924, 17.160], ["M9", 24.924, 5.160], ["M9", 24.924, 8.160], ["M9", 24.924, 11.160], ["M9", 24.924, 14.160], ["M9", 24.924, 17.160], ["M9", 18.924, 101.160], ["M9", 18.924, 104.160], ["M9", 18.924, 107.160], ["M9", 18.924, 110.160], ["M9", 18.924, 113.160], ["M9", 24.924, 101.160], ["M9", 24.924, 104.160], ["M9", 24.924, 107.160], ["M9", 24.924, 110.160], ["M9", 24.924, 113.160], ["M9", 66.924, 53.160], ["M9", 66.924, 56.160], ["M9", 66.924, 59.160], ["M9", 66.924, 62.160], ["M9", 66.924, 65.160], ["M9", 72.924, 53.160], ["M9", 72.924, 56.160], ["M9", 72.924, 59.160], ["M9", 72.924, 62.160], ["M9", 72.924, 65.160], ["M9", 66.924, 149.160], ["M9", 66.924, 152.160], ["M9", 66.924, 155.160], ["M9", 66.924, 158.160], ["M9", 66.924, 161.160], ["M9", 72.924, 149.160], ["M9", 72.924, 152.160], ["M9", 72.924, 155.160], ["M9", 72.924, 158.160], ["M9", 72.924, 161.160], ["M9", 114.924, 5.160], ["M9", 114.924, 8.160], ["M9", 114.924, 11.160], ["M9", 114.924, 14.160], ["M9", 114.924, 17.160], ["M9", 120.924, 5.160], ["M9", 120.924, 8.160], ["M9", 120.924, 11.160], ["M9", 120.924, 14.160], ["M9", 120.924, 17.160], ["M9", 114.924, 101.160], ["M9", 114.924, 104.160], ["M9", 114.924, 107.160], ["M9", 114.924, 110.160], ["M9", 114.924, 113.160], ["M9", 120.924, 101.160], ["M9", 120.924, 104.160], ["M9", 120.924, 107.160], ["M9", 120.924, 110.160], ["M9", 120.924, 113.160], ["M9", 162.924, 53.160], ["M9", 162.924, 56.160], ["M9", 162.924, 59.160], ["M9", 162.924, 62.160], ["M9", 162.924, 65.160], ["M9", 168.924, 53.160], ["M9", 168.924, 56.160], ["M9", 168.924, 59.160], ["M9", 168.924, 62.160], ["M9", 168.924, 65.160], ["M9", 162.924, 149.160], ["M9", 162.924, 152.160], ["M9", 162.924, 155.160], ["M9", 162.924, 158.160], ["M9", 162.924, 161.160], ["M9", 168.924, 149.160], ["M9", 168.924, 152.160], ["M9", 168.924, 155.160], ["M9", 168.924, 158.160], ["M9", 168.924, 161.160], ["M9", 210.924, 5.160], ["M9", 210.924, 8.160], ["M9", 210.924, 11.160], ["M9", 210.924, 14.160], ["M9", 210.924, 17.160], ["M9", 216.924, 5.160], ["M9", 216.924, 8.160], ["M9", 216.924, 11.160], ["M9", 216.924, 14.160], ["M9", 216.924, 17.160], ["M9", 210.924, 101.160], ["M9", 210.924, 104.160], ["M9", 210.924, 107.160], ["M9", 210.924, 110.160], ["M9", 210.924, 113.160], ["M9", 216.924, 101.160], ["M9", 216.924, 104.160], ["M9", 216.924, 107.160], ["M9", 216.924, 110.160], ["M9", 216.924, 113.160]]
sources.VSS = [["M9", 15.924, 53.160], ["M9", 15.924, 56.160], ["M9", 15.924, 59.160], ["M9", 15.924, 62.160], ["M9", 15.924, 65.160], ["M9", 21.924, 53.160], ["M9", 21.924, 56.160], ["M9", 21.924, 59.160], ["M9", 21.924, 62.160], ["M9", 21.924, 65.160], ["M9", 15.924, 149.160], ["M9", 15.924, 152.160], ["M9", 15.924, 155.160], ["M9", 15.924, 158.160], ["M9", 15.924, 161.160], ["M9", 21.924, 149.160], ["M9", 21.924, 152.160], ["M9", 21.924, 155.160], ["M9", 21.924, 158.160], ["M9", 21.924, 161.160], ["M9", 63.924, 5.160], ["M9", 63.924, 8.160], ["M9", 63.924, 11.160], ["M9", 63.924, 14.160], ["M9", 63.924, 17.160], ["M9", 69.924, 5.160], ["M9", 69.924, 8.160], ["M9", 69.924, 11.160], ["M9", 69.924, 14.160], ["M9", 69.924, 17.160], ["M9", 63.924, 101.160], ["M9", 63.924, 104.160], ["M9", 63.924, 107.160], ["M9", 63.924, 110.160], ["M9", 63.924, 113.160], ["M9", 69.924, 101.160], ["M9", 69.924, 104.160], ["M9", 69.924, 107.160], ["M9", 69.924, 110.160], ["M9", 69.924, 113.160], ["M9", 111.924, 53.160], ["M9", 111.924, 56.160], ["M9", 111.924, 59.160], ["M9", 111.924, 62.160], ["M9", 111.924, 65.160], ["M9", 117.924, 53.160], ["M9", 117.924, 56.160], ["M9", 117.924, 59.160], ["M9", 117.924, 62.160], ["M9", 117.924, 65.160], ["M9", 111.924, 149.160], ["M9", 111.924, 152.160], ["M9", 111.924, 155.160], ["M9", 111.924, 158.160], ["M9", 111.924, 161.160], ["M9", 117.924, 149.160], ["M9", 117.924, 152.160], ["M9", 117.924, 155.160], ["M9", 117.924, 158.160], ["M9", 117.924, 161.160], ["M9", 159.924, 5.160], ["M9", 159.924, 8.160], ["M9", 159.924, 11.160], ["M9", 159.924, 14.160], ["M9", 159.924, 17.160], ["M9", 165.924, 5.160], ["M9", 165.924, 8.160], ["M9", 165.924, 11.160], ["M9", 165.924, 14.160], ["M9", 165.924, 17.160], ["M9", 159.924, 101.160], ["M9", 159.924, 104.160], ["M9", 159.924, 107.160], ["M9", 159.924, 110.160], ["M9", 159.924, 113.160], ["M9", 165.924, 101.160], ["M9", 165.924, 104.160], ["M9", 165.924, 107.160], ["M9", 165.924, 110.160], ["M9", 165.924, 113.160], ["M9", 207.924, 53.160], ["M9", 207.924, 56.160], ["M9", 207.924, 59.160], ["M9", 207.924, 62.160], ["M9", 207.924, 65.160], ["M9", 213.924, 53.160], ["M9", 213.924, 56.160], ["M9", 213.924, 59.160], ["M9", 213.924, 62.160], ["M9", 213.924, 65.160], ["M9", 207.924, 149.160], ["M9", 207.924, 152.160], ["M9", 207.924, 155.160], ["M9", 207.924, 158.160], ["M9", 207.924, 161.160], ["M9", 213.924, 149.160], ["M9", 213.924, 152.160], ["M9", 213.924, 155.160], ["M9", 213.924, 158.160], ["M9", 213.924, 161.160]]

# the project's own checks, each failing on its damaged input
[[fault]]
name = "macro_overlap"
build = "openroad -no_init -exit tests/cases/macro_overlap.tcl"
command = "make check-flow"
says = "overlap"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "open_supply"
build = "openroad -no_init -exit tests/cases/open_supply.tcl"
command = "make check-flow"
says = "supply pins are not connected"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "die_ratio"
build = "openroad -no_init -exit tests/cases/die_ratio.tcl"
command = "make check-floorplan"
says = "die ratio"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "low_utilization"
build = "openroad -no_init -exit tests/cases/low_utilization.tcl"
command = "make check-floorplan"
says = "not 53% within 2 points"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "cell_in_halo"
build = "openroad -no_init -exit tests/cases/cell_in_halo.tcl"
command = "make check-floorplan"
says = "cells in macro halos"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "macro_orientation"
build = "openroad -no_init -exit tests/cases/macro_orientation.tcl"
command = "make check-floorplan"
says = "not MY"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "pin_order"
build = "openroad -no_init -exit tests/cases/pin_order.tcl"
command = "make check-floorplan"
says = "out of order"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
patch = "tests/cases/unmatched_constraint.patch"
command = "make check-flow"
says = "match nothing"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
patch = "tests/cases/unconstrained_endpoint.patch"
command = "make check-flow"
says = "unconstrained endpoints"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
patch = "tests/cases/top_layer_m8.patch"
command = "make check-floorplan"
says = "MAX_ROUTING_LAYER is M8"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "scan_broken_link"
build = "openroad -no_init -exit tests/cases/scan_broken_link.tcl"
command = "python3 scripts/scan_shift.py --chains build/flow/results/asap7/glenboro_tex/base/scan_chains.json --odb build/flow/results/asap7/glenboro_tex/base/3_place.odb --work build/scan_fault"
says = "bits wrong"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb", "build/flow/results/asap7/glenboro_tex/base/scan_chains.json"]

[[fault]]
patch = "tests/cases/four_state_result_valid_reset.patch"
command = "make four-state"
says = "four_state: FAIL"

[[fault]]
name = "views_lef_pin"
build = "tclsh tests/cases/views_lef_pin.tcl"
command = "make views-readback"
says = "axi_rvalid of the pin table is missing from the LEF"
needs = ["build/views/glenboro_tex.lef", "build/views/glenboro_tex.v", "build/views/glenboro_tex.gds", "build/views/glenboro_tex_pins.csv", "build/views/glenboro_tex_scan_chains.json", "build/views/glenboro_tex_func.sdc", "build/views/glenboro_tex_shift.sdc", "build/views/glenboro_tex_capture.sdc", "build/views/glenboro_tex_bist.sdc", "build/views/glenboro_tex_slow.lib", "build/views/glenboro_tex_slow_shift.lib", "build/views/glenboro_tex_slow_capture.lib", "build/views/glenboro_tex_slow.spef", "build/views/glenboro_tex_slow_clocks.csv", "build/views/glenboro_tex_typical.lib", "build/views/glenboro_tex_typical_shift.lib", "build/views/glenboro_tex_typical_capture.lib", "build/views/glenboro_tex_typical.spef", "build/views/glenboro_tex_typical_clocks.csv", "build/views/glenboro_tex_fast.lib", "build/views/glenboro_tex_fast_shift.lib", "build/views/glenboro_tex_fast_capture.lib", "build/views/glenboro_tex_fast.spef", "build/views/glenboro_tex_fast_clocks.csv"]

[[fault]]
name = "shift_sync_on_chain"
build = "python3 tests/cases/shift_sync_on_chain.py"
command = "make check-shift-exceptions"
says = "is on scan chain"
needs = ["build/flow/results/asap7/glenboro_tex/base/6_final.v", "build/flow/results/asap7/glenboro_tex/base/scan_chains.json"]

[[fault]]
patch = "tests/cases/bist_highest_macro.patch"
command = "make bist-faults"
says = "first failing macro 6, expected 2"

[[fault]]
patch = "tests/cases/tap_start_rising_edge.patch"
command = "make tap-bench"
says = "start is 0 after the falling TCK edge in the Update state"

[[fault]]
patch = "tests/cases/queue_no_read_ahead.patch"
command = "make bench-lanes4"
says = "that the later of its issue cycles and its own resident latency"

# registers that synthesis removes
[[retimed]]
registers = ["u_tile_tags.compare_used[0]", "u_tile_tags.compare_used[1]", "u_tile_tags.compare_used[2]", "u_tile_tags.compare_used[3]", "u_tile_tags.compare_used[4]", "u_tile_tags.resolve_used[0]", "u_tile_tags.resolve_used[1]", "u_tile_tags.resolve_used[2]", "u_tile_tags.resolve_used[3]", "u_tile_tags.resolve_used[4]", "u_tile_tags.chroma_same_column[0]", "u_tile_tags.chroma_same_column[4]", "u_tile_tags.chroma_same_column[8]", "u_tile_tags.chroma_same_row[0]", "u_tile_tags.chroma_same_row[4]", "u_tile_tags.chroma_same_row[8]"]
reason = "constant next state without a reset: bits 0 to 4 of used_tiles are the four luma tiles and the first chroma tile, which every footprint uses, and a diagonal entry compares a chroma coordinate with itself, so synthesis replaces these flops by ties"

# scan lockup latches between clock domains

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to another"

# ports that the interface fixes or ignores
[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every burst has the length that ARLEN gives and the fill engine counts its beats, and AXI4 puts RLAST on exactly the last of them, so RLAST carries nothing that the count does not"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "RRESP bit 1 alone tells SLVERR and DECERR from OKAY, and EXOKAY never comes because the block issues no exclusive access"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the registers are 32-bit words at byte addresses, and the register port ignores the two low address bits"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize", "axi_arburst"]
reason = "every fill is an INCR burst of 16-byte beats, 8 or 16 beats long, from the start of a tile of 128 or 256 bytes"

[[allow]]
what = "constant_output"
names = ["res_data[46]", "res_data[47]"]
reason = "reserved bits of the result, zero"

# clock-domain crossings
# Registers that drive a net between two units take that net's name in the
# netlist (cfg_request rather than u_register_port.request).
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["axi_arvalid"]
reason = "AXI4 needs ARVALID low throughout ARESETn, so rst_n clears the ARVALID register asynchronously. It is released while the synchronized reset still holds the register's input low, so a release near a clock edge loads the value that the register already holds."

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
to = ["u_reset_sync.first_stage", "u_cfg_reset_sync.first_stage"]
modes = ["func", "bist"]
reason = "each reset is asserted and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["capture", "shift"]
reason = "in test mode each reset synchronizer passes its pin to its last stage, and the tester drives both resets as data that the test modes' constraints time"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously and asks for tap_tms high while tap_trst_n rises. The TAP then stays in Test-Logic-Reset, where every TAP register loads its reset value again, so a release near a tap_tck edge changes no state."

[[crossing]]
scheme = "synchroniser"
from = ["cfg_request", "cfg_acknowledge", "cfg_busy"]
reason = "four-phase handshake of the register port: the request into the core, and its acknowledge and busy flag back"

[[crossing]]
scheme = "qualified"
from = ["cfg_request_write", "cfg_request_address", "cfg_request_data"]
reason = "the access is held in the cfg_clk domain from before the request rises until the acknowledge returns, and the core takes it only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["cfg_read_data"]
reason = "the read word is written before the core raises the acknowledge and held until the next access, and the register port takes it only while its synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "BIST start from the TAP, a level that is held for many cycles of clk"

[[crossing]]
scheme = "synchroniser"
from = ["status_started", "status_done"]
reason = "the engine's run state as the Gray code {done, started}, registered in clk and changing one bit at a time, at least one clk cycle apart, so the TAP decodes the state before or after a step and never a mixture; each path is bounded to one core period"

[[crossing]]
scheme = "qualified"
from = ["status_fail", "status_macro", "status_cycles", "status_background"]
reason = "the status is loaded in the cycle before done rises and held until the next run ends, and the TAP takes it only while its synchronized done is high"

[[crossing]]
scheme = "qualified"
from = ["bist_zero_only"]
reason = "the run choice is written through the TAP before start rises and held while the run starts, and the engine takes it only in the cycle in which its synchronized start rises"

# hand-off constraints that a plain SDC reader cannot read
[[fault]]
name = "views_sdc_source"
build = "tclsh tests/cases/views_sdc_source.tcl"
command = "make views-readback"
says = "source is no SDC command"
needs = ["build/views/glenboro_tex.lef", "build/views/glenboro_tex.v", "build/views/glenboro_tex.gds", "build/views/glenboro_tex_pins.csv", "build/views/glenboro_tex_scan_chains.json", "build/views/glenboro_tex_func.sdc", "build/views/glenboro_tex_shift.sdc", "build/views/glenboro_tex_capture.sdc", "build/views/glenboro_tex_bist.sdc", "build/views/glenboro_tex_slow.lib", "build/views/glenboro_tex_slow_shift.lib", "build/views/glenboro_tex_slow_capture.lib", "build/views/glenboro_tex_slow.spef", "build/views/glenboro_tex_slow_clocks.csv", "build/views/glenboro_tex_typical.lib", "build/views/glenboro_tex_typical_shift.lib", "build/views/glenboro_tex_typical_capture.lib", "build/views/glenboro_tex_typical.spef", "build/views/glenboro_tex_typical_clocks.csv", "build/views/glenboro_tex_fast.lib", "build/views/glenboro_tex_fast_shift.lib", "build/views/glenboro_tex_fast_capture.lib", "build/views/glenboro_tex_fast.spef", "build/views/glenboro_tex_fast_clocks.csv"]
