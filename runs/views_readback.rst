Hand-off views read back
========================

``make views-readback`` reads the hand-off views as the chip team would,
one OpenROAD session a corner (``scripts/views_readback.tcl``). It reads the
kit's technology LEF and the block's abstract, builds a top with the block's
own ports wired straight to its pins, places the block at the bump phase of
the integration notes in R0 and in MY, and times the boundary with the
corner's timing model against the budgets of the functional constraints,
read from the views' SDC. It also holds the abstract to the pin table, the
netlist's ports, the chain description and the other views. Any item that
fails, or a missing view, fails the target.

It ran first on ``build/views`` as the first full pass left it (run
``flow_first``), then on views written again from the same final database
with the mended ``flow/views.tcl``::

   make views-readback READBACK_VIEWS=build/views READBACK_WORK=build/h_views/readback_first
   make views-write VIEW_OUT=build/h_views/views VIEW_ODB=.../6_final.odb VIEW_GDS=... VIEW_CHAINS=... VIEW_VARS=... FLOW_THREADS=4
   make views-readback READBACK_VIEWS=build/h_views/views READBACK_WORK=build/h_views/readback_new

The database, GDS, chain file and macro views of ``flow_first`` were copied
to ``build/h_views/flow_first`` first, because the next pass rewrites
``build/flow``. Both runs used the bump phase 20.424 um and 11.160 um.

The views of the first pass
---------------------------

Each corner failed 8 items::

   views_readback: slow: FAIL files: 14 views, missing: glenboro_tex_pins.csv, glenboro_tex_slow_shift.lib, glenboro_tex_slow_capture.lib, glenboro_tex_slow_clocks.csv
   views_readback: slow: FAIL orientations: SYMMETRY (R0 and MY only)
   views_readback: slow: FAIL obstructions: ... M1 blocks 99.2% of the die; ... M9 blocks 99.2% of the die and its supply pins take 12.1%
   views_readback: slow: FAIL bumps_R0: 18 supply pin shapes, 20 bumps wholly on the block: 40 under a bump of the other net,
        20 bumps without a pin of their net, 18 under no bump of their net; VDD pin at (118.976, 110.991) lies under no VDD bump
   views_readback: slow: FAIL budgets: no timing model or clock insertion table for slow
   views_readback: slow: 6 passed, 8 failed

The views step wrote no typical corner, no model of a scan mode, no pin
table and nothing that gives the clocks' mean arrival, from which the port
budgets count. ``write_abstract_lef -bloat_occupied_layers`` blocked every
layer up to x = 229.745 um only, 1.969 um short of the east edge, gave no
symmetry, and made each full-height M9 strap a supply pin (9 for each net),
so every bump pad lay over straps of both nets. Netlist, chain file, SDC,
SPEF and GDS passed.

The mended views step
---------------------

``flow/views.tcl`` now writes each corner (SS, TT and FF) and mode
(functional, shift, capture) in a session of its own from constraints
without ``set_driving_cell``. The functional session of each corner
extracts the SPEF, which the scan-mode sessions read back, and writes the
mean arrival of each clock at its registers. The SS session also writes the
netlist, the pin table (``scripts/pin_order.tcl``) and the abstract, whose
supply pins it replaces with the M9 straps of each net under the 16 um pads
of that net's bumps, one port a bump, and whose obstructions it replaces
with M1 to M8 over the whole die and M9 outside those pins. ``SYMMETRY Y``
allows MY. ``make views-write`` runs the nine sessions in 11 minutes on 4
threads.

The functional models at SS and FF and the netlist came out byte for byte
equal to those of ``flow_first``, and the SPEF files differ only in their
date line. Every item then passed at every corner::

   views_readback: slow: pass bumps_R0: 20 supply pin shapes, 20 bumps wholly on the block
   views_readback: slow: pass bumps_MY: 20 supply pin shapes, 20 bumps wholly on the block
   views_readback: slow: pass insertion: clk 239.4 to 318.6 ps (mean 297.6); cfg_clk 54.2 to 59.8 ps (mean 57.1); tap_tck 73.1 to 92.7 ps (mean 76.9)
   views_readback: slow: pass test_models: func 690 arcs; shift 630 arcs, 2 not in func (such as cfg_rst_n cfg_clk hold_rising, rst_n clk hold_rising), 62 of func's absent; ...
   views_readback: slow: pass netlist: 38 ports, the same as the abstract's, 13266 scan flops
   views_readback: slow: 16 passed, 0 failed
   views_readback: 3 corners passed, 0 failed

Boundary slack in ps, worst port of each group, with each input delay the
clock's mean arrival plus its budget and each output delay the budget less
that arrival:

=============================== ======= =============== =============== ===============
ports                           budget  SS setup/hold   TT setup/hold   FF setup/hold
=============================== ======= =============== =============== ===============
req_valid, req_data             355.6   79.8 / 84.8     208.5 / 53.9    276.2 / 34.9
req_ready                       400     116.7 / 308.5   225.1 / 211.4   286.9 / 154.1
res_valid, res_data             400     131.1 / 96.2    225.6 / 63.5    280.8 / 44.1
res_ready                       355.6   107.2 / 89.8    228.9 / 59.8    298.3 / 41.2
AXI address outputs             445     237.6 / 133.0   292.7 / 92.3    325.4 / 67.9
axi_arready                     485     201.5 / 96.0    261.8 / 60.8    293.0 / 40.7
AXI read data inputs            485     77.9 / 69.2     175.3 / 49.0    227.5 / 31.0
axi_rready                      445     102.2 / 300.2   195.1 / 209.0   250.2 / 155.1
test_mode, scan_en, scan_in     355.6   335.6 / 71.1    395.1 / 44.6    427.5 / 28.8
scan_out                        355.6   299.2 / 129.3   367.6 / 86.5    405.5 / 62.7
register port inputs            2000    2499.4 / 39.8   2653.5 / 26.1   2732.5 / 15.5
register port outputs           2000    2549.4 / 275.8  2684.4 / 183.7  2757.4 / 131.4
tap_tms, tap_tdi                8000    11800.2 / 50.2  11848.3 / 33.8  11877.4 / 23.0
tap_tdo                         8000    1749.4 / 10207  1823.2 / 10139  1864.5 / 10100
=============================== ======= =============== =============== ===============

Mean clock arrival at the registers, from the clock pin with a sharp edge:

========= ======== ======== ========
clock     SS       TT       FF
========= ======== ======== ========
clk       297.6    229.3    190.0
cfg_clk   57.1     43.3     35.4
tap_tck   76.9     61.8     52.8
========= ======== ======== ========

What write_timing_model does
----------------------------

- Its arcs count from the clock pin. The views are written without the
  inputs' driving cell, so ``clk`` reaches its registers 21 ps earlier
  than in the sign-off constraints (297.6 against 318.6 ps at SS), and the
  read-back top gives its clock ports no driving cell either.
- It puts the spread of each tree, macro clock pins included, on the clock
  pin as ``min_clock_tree_path`` and ``max_clock_tree_path``. A first
  read-back with ideal clocks failed by up to 161 ps, because OpenSTA then
  moves the block's clock pin ahead of the ideal edge by the shortest path
  for setup and the longest for hold on top of the delays counted from the
  mean. With propagated clocks the pin sits at 0 and the figures above
  follow, so the integration notes ask for propagated clocks.
- With one corner in each session, each model has its own corner's
  clock-to-output: ``req_ready`` at 1.44 fF takes 632.2 ps at SS, 459.2 ps
  at TT and 360.1 ps at FF.
- The kit has one set of extraction rules, so the three SPEF files carry the
  same RC.

At the new phase
----------------

The next pass had reached placement, with the outline of 232.848 x 166.320
um and the M8 and M9 mesh. Its ``3_place.odb`` was copied to
``build/h_views/place_new`` and the abstract and pin table were written from
it by a scratch copy of ``flow/views.tcl`` without the extraction, which a
placed database cannot feed. The read-back of that abstract passed the
outline, pin, obstruction and bump items::

   views_readback: slow: pass outline: 232.848 x 166.320 um, ratio 1.4000
   views_readback: slow: pass bumps_R0: 60 supply pin shapes, 20 bumps wholly on the block
   views_readback: slow: pass bumps_MY: 60 supply pin shapes, 20 bumps wholly on the block

Each pad holds three pieces of its own net's M9 straps, two whole 1.8 um
straps and a 0.5 um piece at the pad's edge. The VDD straps nearest the bump
at (20.424, 11.160) span x = 17.124 to 18.924 um and 23.124 to 24.924 um, so
the sign-off feed points at x = 18.924 and 24.924 um lie on their east edges.
Its other items failed for want of the views that a placed database
cannot give (constraints, scan-mode models, GDS), and mean nothing here.

Damaged abstract
----------------

``tests/cases/views_lef_pin.tcl`` removes the pin ``axi_rvalid`` from the
abstract. Run on a copy of the mended views (``CASE_LEF``), every corner
failed::

   views_readback: slow: FAIL lef_pins: 449 signal pins against 450 in the pin table: axi_rvalid of the pin table is missing from the LEF
   views_readback: slow: FAIL model_pins: 452 pins in the timing model, not the abstract's
   views_readback: slow: FAIL netlist: 38 ports, not the abstract's, 13266 scan flops
   views_readback: 0 corners passed, 3 failed

Not checked
-----------

The GDS is checked only for its stream header, and the abstract is not
compared with the GDS or the database beyond the pin table. The SPEF files
are checked for their design name and were not read into a flat timing run.
The scan-mode models are compared with the functional one arc by arc but not
timed against the shift budgets. The views of the next pass, with the
outline 232.848 x 166.320 um and the grid of this bump phase, are not built
yet. On the first pass's outline, 1.134 um narrower, the phase centres the
columns only to within 0.567 um, and the MY check passed because each
supply pin still lies inside its 16 um pad.

Stand-alone constraints
-----------------------

Up to release 1.0 the mode SDCs of the views were the project's constraint
files concatenated, and they sourced the sign-off's helper to find each
clock's reference register. ``flow/handoff_sdc.tcl`` (``make views-sdc``)
now reads each mode's constraints with the helper on the final database,
with SS, TT and FF loaded together so that one register serves every corner,
and writes them as plain SDC: each clock's reference register pin and every
budget as a literal, the comments and exception reasons kept, under a line
that names the generator, ``6_final.odb`` and its SHA-256. The
model-extraction constraints and the logs moved out of the views folder.

``make views-readback`` now reads each SDC in an interpreter that knows only
the SDC commands with ``set``, ``list`` and ``expr``, so a ``source`` or a
procedure call fails at its line, and wants the generated-by line, the three
clocks, the drivers and a reference pin in the netlist on every budget. Its
budget reader also finds the ports of a ``get_ports`` with ``-filter``, so
the AXI outputs are now timed with their 10 fF load. The fault row
``views_sdc_source`` puts the helper's ``source`` back into the shift SDC,
and the read-back then fails with ``source is no SDC command``.

On the release 1.0 layout, a session that read only the written func SDC
and one that read the project's files with the helper, both with the three
corners loaded, gave the same ``write_sdc`` output, port slack and clock
properties. With SS alone, as the sign-off times, the helper picks another
register nearest the SS mean (``descriptors[1263]`` against
``texel_set[0]``), which moves the core ports' slack by about 2 ps (for
example ``req_valid`` setup 52.69 to 54.75 ps) and leaves internal slack
unchanged. In run ``release_1_1`` the read-back passed all three corners
(16, 12 and 12 items), with at least 77.3 ps of setup (``req_ready`` at SS)
and 21.0 ps of hold (register port inputs at FF), as before. The AXI rows
changed with the load: ``axi_arvalid`` at SS from 249.2/131.0 to
236.3/141.1 ps, ``axi_rready`` from 114.4/284.2 to 113.0/285.7 ps.
