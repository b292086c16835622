Integration notes
=================

``glenboro_tex`` is placed unchanged in each of the 48 texture units. Its outline, pins, supply pins and timing views are fixed at hand-off, and a copy is covered by the block's timing and IR figures only when it is placed as these notes give. Ports and their function are in the interface document, and scan and BIST are in the test document.

Hand-off views
--------------

The views are written from the final database by ``make views-write``, one OpenROAD session for each corner and mode, so that no corner's delays reach another corner's model.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``glenboro_tex.gds``
     - layout
   * - ``glenboro_tex.lef``
     - abstract: outline, signal pins, supply pins at the bump sites, obstructions
   * - ``glenboro_tex.v``
     - netlist with scan, without taps, fill and decap
   * - ``glenboro_tex_{slow,typical,fast}.spef``
     - parasitics of each corner
   * - ``glenboro_tex_{slow,typical,fast}.lib``
     - timing model of functional mode at SS, TT and FF
   * - ``glenboro_tex_{slow,typical,fast}_{shift,capture}.lib``
     - timing models of the two scan modes
   * - ``glenboro_tex_{slow,typical,fast}_clocks.csv``
     - mean clock arrival at the registers of each clock
   * - ``glenboro_tex_{func,shift,capture,bist}.sdc``
     - the block's constraints of each mode, as plain SDC
   * - ``glenboro_tex_pins.csv``
     - every pin with its direction, edge, layer, centre and place along its edge, then the supply bump sites
   * - ``glenboro_tex_scan_chains.json``
     - chain description (see the test document)

The kit has one set of extraction rules, so the three SPEF files carry the same parasitics. The BIST mode's port arcs are those of functional mode, and it has no model of its own.

The constraints stand alone. The project's own constraint files find each clock's reference register with a helper script of the block's sign-off tool, which the chip team's tools do not have. ``make views-sdc`` (part of ``make views-write``) therefore runs ``flow/handoff_sdc.tcl`` in one OpenROAD session a mode, which reads those files on the final database with its SPEF and the SS, TT and FF libraries loaded together. It writes them out with each reference register's clock pin named literally (``set core [get_pins {...}]``, likewise ``register`` and ``tap``) and every budget as a number. The files keep the project's comments and the written reason of every exception, and contain only SDC commands and ``set``. Their first line names the database and its SHA-256, because the reference pins belong to that layout. ``make views-readback`` reads each file with nothing but the SDC commands defined and fails on any other command, ``source`` and procedures included. The timing models are written from the project's own constraint files, which stay with the logs in ``build/views_work`` and are not handed over.

Placement
---------

The die is 232.848 x 166.320 um, 1.4 times wider than tall, with the core 2.16 um (8 rows) inside it on every side. The block may be placed in R0 or MY only.

The chip's bumps stand at a 48 um pitch with VDD and VSS in a checkerboard, so the pattern repeats every 96 um along both axes. The block's supply is fed only at the bumps that land on it, so every copy must sit at one phase of that pattern:

   The die's lower-left corner sits 20.424 um west and 11.160 um south of a VDD bump centre.

Within the block the bump centres then lie at ``(20.424 + 48 m, 11.160 + 48 n)`` um for ``m`` = 0 to 4 and ``n`` = 0 to 3, VDD where ``m + n`` is even and VSS where it is odd. The phase follows from the outline. Five columns span 192 um and are centred on the width, (232.848 - 192) / 2 = 20.424 um, and four rows span 144 um and are centred on the height, (166.32 - 144) / 2 = 11.160 um. Every 16 um pad of these 20 bumps then lies wholly on the die, 3.16 um from the south and north edges at the nearest, and a fifth row would fall off the die.

Because the columns are centred and their count is odd, MY maps column ``m`` onto column ``4 - m`` at the same place, and ``4 - m`` has the parity of ``m``. The same bump sites and the same nets land on a mirrored copy, so the rule above holds for the lower-left corner of the placed outline in R0 and in MY. MX and R180 would map row ``n`` onto row ``3 - n``, whose parity differs, and put every supply pin under a bump of the other net.

In MY the west-edge pins lie on the east edge, and every north-edge bus has bit 0 at its east end.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge (R0)
     - Layer
     - Pins in order
   * - north, west to east
     - M5, 0.672 um pitch
     - ``req_valid``, ``req_ready``, ``req_data[0]`` to ``[63]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr``, ``axi_arid``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``, ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[63]``, each bus from bit 0
   * - west, north to south
     - M4, 0.288 um pitch
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``, ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_trst_n``, ``clk``, ``rst_n``
   * - south, west to east
     - M5
     - ``scan_in[i]`` and ``scan_out[i]`` in strip i of 16 equal strips of the core's width, with ``scan_en`` and ``test_mode`` at the centre
   * - bump sites
     - M9
     - ``VDD`` and ``VSS``, one port a bump

The 328 north pins are spread evenly over the core's width, and the 88 west pins lie in the band above the west luma column. ``glenboro_tex_pins.csv`` gives the exact place of each pin. It is written from the final database by the views step.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - rails on every row
   * - M5, M6
     - straps at a 5.4 um pitch, and M5 straps at 2.7 um over each macro to reach its M4 supply pins
   * - M7
     - pairs at a 12 um pitch that join M6 to M8
   * - M8, M9
     - a mesh of 1.8 um straps at a 6 um pitch for each net, VDD and VSS 3 um apart, with the VDD straps 1.5 um below and west of each bump centre

Every 16 um pad covers two whole M9 straps of its own net. The LEF gives the supply pins as exactly those parts of the M9 straps of each net that lie under the pads of that net's bumps, one port a bump, and nothing else on M9 is open to the chip. The block has no supply pins on any other layer.

The chip's IR limit of 3% a rail at 1.25 times the sustained-workload power is shared between the levels, whose drops add. The block's share is 2.4% of the supply at the workload power. Static drop is linear in the current, so the block's drop at 1.25 times the workload is 1.25 times its drop at the workload, and 2.4% at the workload is 3% at 1.25 times. The drop is analysed at the typical corner with the grid fed only at the bump sites above.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout and analysis
     - VDD at the workload
     - VSS at the workload
     - VDD at 1.25x
     - VSS at 1.25x
   * - ``flow_first``
     - earlier outline, grid and phase, routed, sign-off analysis
     - 3.65%
     - 5.86%
     - 4.56%
     - 7.32%
   * - ``ir_grid``
     - this outline, grid and phase, placed, estimate
     - 0.78%
     - 0.79%
     - 0.98%
     - 0.99%
   * - ``release_1_1``
     - this outline, grid and phase, routed, sign-off analysis
     - 1.23%
     - 1.12%
     - 1.54%
     - 1.40%

The figures of run ``flow_first`` belong to its outline (231.714 x 165.510 um), its grid of 1.6 um M8 and M9 pairs at a 24 um pitch and its bumps 24 um in from the origin. The release layout's drop is the sign-off's analysis with each net fed at the five points along each of the two M9 straps under its pads.

Clocks
------

``clk``, ``cfg_clk`` and ``tap_tck`` are asynchronous to each other. Each enters on the west edge and has its own tree. The insertion delay below is the mean arrival of the clock's rising edge at its registers, counted from the block's pin with a sharp edge, as the timing model sees it.

.. list-table:: Mean clock arrival at the registers, the views of run ``release_1_2``
   :header-rows: 1

   * - Clock
     - Period
     - SS
     - TT
     - FF
   * - ``clk``
     - 888.9 ps
     - 303.5 ps
     - 235.1 ps
     - 195.8 ps
   * - ``cfg_clk``
     - 5 ns
     - 56.3 ps
     - 42.6 ps
     - 34.9 ps
   * - ``tap_tck``
     - 20 ns
     - 76.5 ps
     - 61.5 ps
     - 52.5 ps

The block's sign-off constraints drive every input, clocks included, from a ``BUFx4_ASAP7_75t_R``, whose delay raises the same mean for ``clk`` by about 20 ps at SS. The timing models carry the spread of each tree, macro clock pins included, as ``min_clock_tree_path`` and ``max_clock_tree_path`` on its clock pin (``clk`` at SS from 244.3 to 327.2 ps in run ``release_1_2``).

The models are meant to be timed with propagated clocks, the clock reaching the block's pin at its own latency. With an ideal clock, OpenSTA puts the block's clock pin ahead of the ideal edge by the model's shortest clock tree path for setup and its longest for hold, which differ from the mean that the budgets count from by up to 58 ps at SS.

Inside the block, the layout of run ``release_1_2`` has at least +9.67 ps of setup slack at SS and +3.19 ps of hold slack at FF, on top of the 27 ps of setup and 8 ps of hold uncertainty that the block's constraints carry. The paths with the least hold slack are scan links, a flop's ``QN`` wired to the next flop's ``SI``. These figures hold for the block timed alone with its own parasitics. A top level that times the block flat, with its netlist and SPEF, drives the block's clock pins from its own tree and may read the internal hold slack some picoseconds apart from these figures, so such a top should keep at least the block's hold uncertainty on the block's clocks and time its internal hold paths again.

Port budgets count from the mean arrival at the registers. In the hand-off constraints each budget names, with ``-reference_pin``, the clock pin of the register whose arrival lies nearest its clock's mean at SS, TT and FF together, so one file serves every corner. An input budget is the latest time after that arrival at which the input may still change, and an output budget is the time before the next such arrival that the receiver may keep for itself. The minimum is 0 throughout, so an input may change and an output is held from the mean arrival on. A neighbour therefore meets the budgets when its own registers are clocked at the block's pin arrival plus the insertion delay above, and the chip's clock tree must balance to that point.

.. list-table:: Port budgets in the functional, capture and BIST modes
   :header-rows: 1

   * - Ports
     - Clock
     - Inputs
     - Outputs
   * - ``req_valid``, ``req_data``, ``res_ready``
     - ``clk``
     - 355 ps
     -
   * - ``req_ready``, ``res_valid``, ``res_data``
     - ``clk``
     -
     - 400 ps
   * - ``axi_arready``, ``axi_rvalid``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - ``clk``
     - 485 ps
     -
   * - ``axi_arvalid``, ``axi_araddr``, ``axi_arid``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_rready``
     - ``clk``
     -
     - 445 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 2 ns
     - 2 ns
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tap_tck``
     - 8 ns
     - 8 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period
     - 40% of the period

Read back against these budgets with propagated clocks, the models of the release layout (run ``release_1_2``) leave at least 99.5 ps of setup slack (the AXI read-data inputs at SS) and 19.6 ps of hold slack (the register port inputs at FF) at every port with a budget. The resets are bounded inside the block and have no budget.

Every budget is at least 40% of its clock's period, which binds in shift mode, where ``clk`` and ``cfg_clk`` run at 10 ns and their budgets become 4 ns. ``tap_tdo`` changes on the falling edge of ``tap_tck``. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output (10 fF on the AXI outputs), with 27 ps of setup and 8 ps of hold uncertainty. The timing models are written without the driving cell, because write_timing_model would otherwise count its delay into every arc, the clock's included.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Timing
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - asynchronous, at most 888.9 ps from the pin to the synchronizer (functional and BIST modes), 40% of ``clk`` in the scan modes
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 ``cfg_clk`` cycles
     - as ``rst_n``, with 40% of ``cfg_clk`` in the scan modes
   * - ``tap_trst_n``
     - ``tap_tck``
     - 1 ``tap_tck`` cycle
     - asynchronous, at most 888.9 ps from the pin, with ``tap_tms`` held high as it rises

``rst_n`` is both the core reset and the ARESETn of the block's AXI4 read manager, which AXI4 shares between both ends of the interface. The L1's port must be reset by the same signal, so that no burst outlives a core reset of the block. The block's reset takes effect at the second rising ``clk`` edge after ``rst_n`` falls, and ``axi_arvalid`` is low from the fall itself. The interface document gives what the neighbours see meanwhile.

Test
----

``test_mode`` and ``scan_en`` are static. The tester changes them only while the clocks are stopped, so no mode times them at speed. In test mode the reset synchronizers pass their pins straight through, and every clock gate is open while ``scan_en`` is high. Scan shift runs ``clk`` and ``cfg_clk`` in phase at up to 100 MHz. Chain 0 holds the two ``DLLx1`` lockup latches where it passes from ``clk`` to ``cfg_clk`` and back. The memory BIST is started and read through the TAP. The test document gives the chains, the procedures and the BIST.

Release 1.2
-----------

Release 1.2 is built from its RTL by a full run of the flow (run ``release_1_2``). Its outline, its pins and their order, its supply pins and its power grid on M8 and M9 come from the same floorplan scripts as release 1.1's, so a copy stays where it is placed. Its cells, wiring and clock tree are new.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2
   * - GDS, netlist, SPEF at each corner
     - take again: a new layout
   * - timing models at each corner and mode
     - take again, since the block's internal paths changed; the port budgets are unchanged
   * - SDC of each mode
     - take again: the files name the final database by its SHA-256, and their constraints are unchanged
   * - scan chain description
     - take again: the chains are stitched anew
   * - BIST description (test document)
     - take again: seven data backgrounds, the instruction ``BIST_MODE`` and the status field ``background``, and the updates of the TAP's registers at the falling edge of ``tap_tck``; ``BIST_CTRL`` and its one-bit write are unchanged
   * - LEF, pin table
     - take again: written from the new layout with the same outline and pin placement
   * - bump phase, placement rules
     - unchanged

A test program written for release 1.1 runs unchanged and gets the full run of all seven backgrounds, 17,998 cycles on an idle block instead of 2,582, so its wait for ``done`` must allow for that. It can limit a run to the all-zero background, 2,584 cycles, through ``BIST_MODE``. A run now starts at the falling edge of ``tap_tck`` in Update-DR, so it no longer needs a further TCK edge.

A resident two-row footprint takes at most 24 cycles from request to result on every read plan, so the shader's return queue sized for 24 entries holds.

Routing and keep-outs
---------------------

Inside the block, signals are routed on M2 to M7 and cells use M1. M8 and M9 carry only the supply mesh. The abstract blocks M1 to M8 over the whole die and M9 everywhere but at the supply pins. Nothing of the chip may be routed over the block on any layer, and the chip reaches the block only at its signal pins on the north, west and south edges and at the bump pads over its supply pins.
