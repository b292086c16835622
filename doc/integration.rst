Integration notes
=================

These notes are for the chip team that places ``glenboro_tex`` in each texture unit. The block is placed unchanged, so its pins, outline, power grid and views are fixed at hand-off.

Placement and bumps
-------------------

The block is placed in R0 or MY only. Its supply is fed from the chip's bump array, which has a 48 um pitch with VDD and VSS in a checkerboard, so the pattern repeats every 96 um. The block's origin (the lower-left corner of its die) must sit 24 um west and 24 um south of a VDD bump. Within the block, bumps then lie at ``(24 + 48 m, 24 + 48 n)`` um, VDD where ``m + n`` is even and VSS where it is odd. The block's M8 and M9 straps run under these points, and the static IR analysis feeds the grid there and nowhere else. A copy placed at another phase has different feed points and is not covered by the block's IR figure.

The IR-drop limit of the chip is shared between the levels, since their drops add. The block's share is 2.4% of the supply at the sustained-workload power.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - north, west to east
     - ``req_valid``, ``req_ready``, ``req_data[0]`` to ``[63]``, then the AXI read address channel, the AXI read data channel, then ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[63]``
   * - west
     - register port, TAP, ``clk``, ``rst_n``
   * - south
     - ``test_mode``, ``scan_en``, and ``scan_in[i]`` with ``scan_out[i]`` in strip i of 16 equal vertical strips, west to east

Every bus has bit 0 at its west end. The pin order as placed is written out by the flow with the other hand-off views.

Resets
------

``rst_n`` is both the block's core reset and the ARESETn of its AXI4 read manager, which AXI4 shares between both ends of an interface. The L1's port must therefore be reset by the same signal, so that no burst outlives a core reset of the block. ``rst_n`` must stay low for at least 4 ``clk`` cycles, ``cfg_rst_n`` for 4 ``cfg_clk`` cycles and ``tap_trst_n`` for one ``tap_tck`` cycle. The block's reset begins two ``clk`` edges after ``rst_n`` falls, and the interface document gives what the neighbours see meanwhile.

Clocks
------

``clk``, ``cfg_clk`` and ``tap_tck`` are asynchronous to each other. The core clock enters on the west edge. Port budgets count from the mean arrival of the clock at the port registers, so the chip's clock tree must deliver ``clk`` to the block's pin with the latency the block's timing views assume.

Test
----

In ``test_mode`` the reset synchronisers pass their pins straight through, and every clock gate is open while ``scan_en`` is high. Scan shift runs ``clk`` and ``cfg_clk`` in phase at 100 MHz from the tester. The tester changes ``test_mode`` and ``scan_en`` only while the clocks are stopped, so no mode times them. The chain description and the BIST description are hand-off views.
