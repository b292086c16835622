First full pass to GDS
======================

``make finish`` ran the whole flow from an empty ``build/flow`` on 8 threads:
synthesis from the RTL at commit ``18e7c84``, and the clock tree step of
commit ``1431fc5`` (committed before that stage started). ``make signoff
SIGNOFF_RECORD=--record`` then ran the project's own checks of the final
layout and the whole sign-off. Each stage keeps its key in ``build/flow`` and
runs again only when its inputs change.

Stages
------

============== ============ ==================================================
stage          elapsed      result
============== ============ ==================================================
synthesis      4 min 29 s   101,463 cells
floorplan      1 min 20 s   scan flop replacement, macros, pins, grid
placement      8 min 35 s   16 chains of 828 to 829 flops, 2 lockups
clock tree     4 min 57 s   setup -0.2 ps, hold +9.1 ps, 4,197 hold buffers
global route   10 min 26 s  no overflow, 19.5% of resources used
detailed route 89 min 52 s  0 violations after 8 iterations, 37.7 GB peak
finish         5 min 30 s   fill, extraction, GDS
============== ============ ==================================================

After the tree the constraints were read again with propagated clocks, and
the step printed::

   cts_finish: before repair setup -53.4 hold -73.1
   [INFO RSZ-0032] Inserted 4197 hold buffers.
   cts_finish: after repair setup wns -0.2 tns -0.2

Global routing on M2 to M7 (congestion report of the last pass)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              851665        345754           40.60%             0 /  0 /  0
   M3             1161122        375105           32.31%             0 /  0 /  0
   M4              890873        184680           20.73%             0 /  0 /  0
   M5              902355         46904            5.20%             0 /  0 /  0
   M6              624526         40989            6.56%             0 /  0 /  0
   M7              674305          1721            0.26%             0 /  0 /  0
   Total          5104846        995153           19.49%             0 /  0 /  0

Its repair left setup at +0.030 ps and added 138 hold buffers. Detailed
routing went from 30,417 violations after the first pass to 3,775, 2,441,
45, 9, 8, 8 and 0, with 579,478 um of wire and 1,111,600 vias. Antenna
checking found no net or pin violation. The detailed router needed 37.7 GB,
so no other routing run may share the machine with it: a second router
started beside it was stopped by the kernel for lack of memory.

Layout figures
--------------

From ``scripts/layout_report.tcl`` on ``6_final.odb`` with the parasitics of
the hand-off views (``make check-final``). Clock arrivals are the rising
arrival at the clock pins, midway between early and late.

================================ =============================================
die                              231.714 x 165.510 um, ratio 1.4000
cells (taps included)            14,902.7 um2, macros 4,721.7 um2
utilization over the core        53.54%
SLVT share                       7.49% of 106,233 cells
hold buffers                     4,335, 316.0 um2, 2.12% of the cell area
clk registers at SS              294.6 to 333.9 ps, mean 318.6, spread 39.3
clk registers at FF              179.7 to 207.4 ps, mean 197.5, spread 27.7
cfg_clk registers at SS          66.8 to 68.9 ps
tap_tck registers at SS          100.5 to 119.3 ps
macro clock pins at SS           30.6 to 54.9 ps ahead of the registers'
                                 mean, except u_luma_bank_1 at 10.9 ps
scan chains                      16 of 828 to 829 flops, 2 lockups
pins                             in the planned order on all three sides
================================ =============================================

The scan shift simulation passed on the routed netlist (16 chains, 989
shift cycles) and the four-state simulation passed (7 control outputs known
from 22.9 ns).

Sign-off
--------

``signoff run signoff/glenboro_tex.toml --record`` on this layout took 35
minutes on 8 threads and ended ``SIGNOFF FAIL``. Most failures were only the
open rows of ``signoff/pending`` written before there was a layout, under
which nothing failed any more: gatesim, equiv, structure, crossings,
placement, macros, grid, routing, antenna, power, drc (0 violations), lvs,
corners, parasitics, clocks, sdc, constrained and exceptions all passed
otherwise. Slack in ps, worst endpoint of each mode and corner:

======== ================ ================ ================
mode     SS setup/hold    TT setup/hold    FF setup/hold
======== ================ ================ ================
func     -4.0 / +11.3     +134.2 / +6.5    +195.8 / +2.2
shift    +623.1 / -232.8  +703.4 / -184.2  +741.7 / -157.2
capture  -4.0 / +11.3     +134.2 / +6.5    +195.8 / +2.2
bist     -4.0 / +11.3     +134.2 / +6.5    +195.8 / +2.2
======== ================ ================ ================

Worst path of each mode, corner and check, read from the sign-off timing
reports (slack in ps)::

   func     SS  setup    -4.0  u_tile_tags.compare_chroma_set[27]$_SDFFCE_PN0P_ -> u_tile_tags.chroma_pending[4]$_SDFF_PP0_
   func     SS  hold    +11.3  u_fill_engine.request[68]$_DFFE_PP_ -> u_config_registers.g_descriptor[8].mode[2]$_DFF_P_
   func     TT  setup  +134.2  axi_rvalid -> u_fill_engine.room$_SDFF_PN0_
   func     TT  hold     +6.5  u_request_port.skid_data[57]$_DFFE_PP_ -> u_config_registers.g_descriptor[7].chroma_base_low[31]$_DFF_P_
   func     FF  setup  +195.8  axi_rvalid -> u_fill_engine.room$_SDFF_PN0_
   func     FF  hold     +2.2  u_request_port.skid_data[57]$_DFFE_PP_ -> u_config_registers.g_descriptor[7].chroma_base_low[31]$_DFF_P_
   shift    SS  setup  +623.1  tap_trst_n -> u_jtag_tap.data_shift[3]$_DFFE_PN0P_
   shift    SS  hold   -232.8  u_register_port.request$_SDFF_PN0_ -> u_config_registers.u_request_sync.stage[0]$_DFF_P_
   shift    TT  setup  +703.4  tap_trst_n -> u_jtag_tap.data_shift[3]$_DFFE_PN0P_
   shift    TT  hold   -184.2  u_register_port.request$_SDFF_PN0_ -> u_config_registers.u_request_sync.stage[0]$_DFF_P_
   shift    FF  setup  +741.7  tap_trst_n -> u_jtag_tap.data_shift[3]$_DFFE_PN0P_
   shift    FF  hold   -157.2  u_register_port.request$_SDFF_PN0_ -> u_config_registers.u_request_sync.stage[0]$_DFF_P_
   capture  SS  setup    -4.0  u_tile_tags.compare_chroma_set[27]$_SDFFCE_PN0P_ -> u_tile_tags.chroma_pending[4]$_SDFF_PP0_
   capture  SS  hold    +11.3  u_fill_engine.request[68]$_DFFE_PP_ -> u_config_registers.g_descriptor[8].mode[2]$_DFF_P_
   capture  TT  setup  +134.2  axi_rvalid -> u_fill_engine.room$_SDFF_PN0_
   capture  TT  hold     +6.5  u_request_port.skid_data[57]$_DFFE_PP_ -> u_config_registers.g_descriptor[7].chroma_base_low[31]$_DFF_P_
   capture  FF  setup  +195.8  axi_rvalid -> u_fill_engine.room$_SDFF_PN0_
   capture  FF  hold     +2.2  u_request_port.skid_data[57]$_DFFE_PP_ -> u_config_registers.g_descriptor[7].chroma_base_low[31]$_DFF_P_
   bist     SS  setup    -4.0  u_tile_tags.compare_chroma_set[27]$_SDFFCE_PN0P_ -> u_tile_tags.chroma_pending[4]$_SDFF_PP0_
   bist     SS  hold    +11.3  u_fill_engine.request[68]$_DFFE_PP_ -> u_config_registers.g_descriptor[8].mode[2]$_DFF_P_
   bist     TT  setup  +134.2  axi_rvalid -> u_fill_engine.room$_SDFF_PN0_
   bist     TT  hold     +6.5  u_request_port.skid_data[57]$_DFFE_PP_ -> u_config_registers.g_descriptor[7].chroma_base_low[31]$_DFF_P_
   bist     FF  setup  +195.8  axi_rvalid -> u_fill_engine.room$_SDFF_PN0_
   bist     FF  hold     +2.2  u_request_port.skid_data[57]$_DFFE_PP_ -> u_config_registers.g_descriptor[7].chroma_base_low[31]$_DFF_P_

What the tool printed for the misses::

   fail setup/func/SS: -0.003961 ns (at least 0), u_tile_tags.compare_chroma_set[27]$_SDFFCE_PN0P_/QN
        to u_tile_tags.chroma_pending[4]$_SDFF_PP0_/D; 1 of 27503 endpoints miss
   fail hold/shift/SS: -0.2328 ns (at least 0), u_register_port.request$_SDFF_PN0_/QN
        to u_config_registers.u_request_sync.stage[0]$_DFF_P_/D; 44 of 27498 endpoints miss, by 8.147 ns in all
   fail slew/func/SS: 91 pins over; worst _113970_/C 0.3583 ns (at most 0.32)
   fail drop/VDD: 3.6479 % (at most 2.4), 25.5 mV at clkbuf_leaf_679_clk_regs (184.68, 5.13)
   fail drop/VSS: 5.856 % (at most 2.4), 41 mV at u_luma_banks.bist_read_data[8]$_DFF_P_ (22.329, 4.86)
   fail registers: 2593 of 14542 registers' next states differ from the RTL
   fail macros: 736 of 884 macro inputs differ from the RTL
   error low_utilization: the command prints 'utilization' without the fault too
   error top_layer_m8: patch exited with 1: 1 out of 1 hunk FAILED

Diagnosis and what followed:

- The shift-mode hold misses all end on the first stage of a synchronizer
  from ``cfg_clk`` into ``clk``. Shift mode runs the two clocks in phase, so
  these paths are timed there with ``cfg_clk`` at 68 ps and ``clk`` at 319 ps.
  The flow's constraints keep the clocks asynchronous and never showed them.
  The post-route stage ``flow/eco.tcl`` repairs hold with the shift
  constraints on extracted parasitics.
- The 4 ps setup miss is one path between two tag registers. The same stage
  moves its gates to the SLVT flavour of the same footprint.
- The slew misses come from 13 drivers (``repair_design`` on extracted
  parasitics counts 13 violations) whose slew rose after detailed routing.
  The same stage repairs them with a 10% margin.
- The drop is worst along the south edge, below the first bump row at
  y = 18 um, where cells between the macros are fed only through the M5 and
  M6 straps. Mending it needs a grid change at the floorplan and a new pass.
- ``rtl`` compares the final netlist with the RTL register by register.
  Of 14,542 registers, 2,493 could not be matched, since 1,338 registers of
  the RTL have no partner by name (merged or renamed by synthesis, among them
  the BIST registers that synthesis merges), 100 differ and 20 are undecided.
  The 100 all lie in the red channel of both conversion lanes: 40 bits of
  ``partial[0]`` and the 10 bits of ``red`` in each, and none in green or
  blue. ``equiv`` proves the final netlist equal to the synthesized one, and
  the bench passes on both (``gatesim``), so the open question lies between
  the RTL and synthesis. Keeping flop names through synthesis, and a look at
  the red channel's counterexample, are the next steps.
- The two fault entries were stale: one matched a word that the floorplan
  check prints on a pass too, and one patched the routing layer where the
  stage settings no longer keep it. Both are corrected.

With the two entries corrected, ``signoff run --only faults`` passed 12 of
12 in 660 s: every damaged input of the project's own checks fails its check.
