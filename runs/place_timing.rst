Timing after global placement
=============================

Pass 3 of ``runs/place_outline.rst``, read from ``3_3_place_gp.odb`` with
placement parasitics, the flow's constraints, 888.9 ps, scan flops in place,
the RTL's 165 clock gates, 5% derates (10% on the macros), 27 ps of setup
and 8 ps of hold uncertainty and ideal clocks. Setup is at the slow corner
and hold at the fast one. The macro timing rests on typical-only views, so
every figure that involves a macro is an estimate.

Figures
-------

OpenROAD's own lines::

   worst slack max -389.6
   tns max -380228.9
   worst slack min -14.0
   failing clk endpoints: 4374

``cfg_clk`` has 618.8 ps of slack and ``tap_tck`` 1,774.5 ps. The block
misses 888.9 ps by 390 ps, so as it stands it would close at about 1.28 ns.

Worst path of each unit
-----------------------

========================= ======== =============================================== ================================================
unit                      slack    start                                           end
========================= ======== =============================================== ================================================
``u_conversion_lanes``    -389.6   ``product_profile[0]``                          ``lanes[0].u_convert_lane.product_cr[0][23]``
``u_memory_bist``         -287.2   ``rst_n``                                       ``mismatch[3]``
``u_rgb_filter``          -285.2   ``row_weight_y[2]``                             ``result_green[13]``
``u_chroma_filter``       -262.3   ``row_weight[3]``                               ``ycbcr_cr[19]``
``axi_rready``            -251.4   ``rst_n``                                       ``axi_rready``
``res_valid``             -246.1   ``rst_n``                                       ``res_valid``
``u_footprint``           -238.2   ``clamped_v[5]``                                ``product_v_low[24]``
``u_tile_tags``           -217.8   ``fill_request_valid``                          ``resolved[12]``
``req_ready``             -164.0   ``rst_n``                                       ``req_ready``
``u_pixel_queue``         -119.0   ``rst_n``                                       ``u_queue_ram_0.held_write_enable``
``u_fill_engine``         -115.8   ``buffer_read[1]``                              ``buffer[172]``
``u_footprint_sequencer`` -114.7   ``rst_n``                                       ``luma_read_enable[0]``
========================= ======== =============================================== ================================================

Failing endpoints by unit: ``u_config_registers`` 1,334, ``u_tile_tags`` 998,
``u_conversion_lanes`` 680, ``u_fill_engine`` 652, ``u_footprint`` 186,
``u_chroma_filter`` 138, ``u_rgb_filter`` 112, ``u_footprint_sequencer`` 100,
the rest under 100.

Diagnosis
---------

The worst path is the profile select and a 14 by 11 signed multiply in one
stage: 69 ps of clock to output, 115 ps of fanout buffering on the profile
bit (15 and 14 loads), 240 ps of coefficient select and partial products
and 700 ps of compressor and carry chain (``MAJx2`` and ``XNOR2x2``), 1,197 ps
against 819 ps. Registering the selected coefficients one stage earlier, and
splitting each product into partial sums and a final add, should each take
about half of the miss. The chroma and RGB filters and the footprint unit's
scale products fail the same way, by 240 to 290 ps, on weight times sample
in one stage.

The ``rst_n`` paths come from the reset synchronizers' test bypass. The
flow times the resets as data, as capture mode does, with 355.6 ps of input
budget, so ``rst_n`` reaches every synchronously reset flop and, through
the gating of ``req_ready``, ``res_valid`` and ``axi_rready``, three outputs
with 400 to 445 ps of output budget. That leaves under 90 ps for the port to
port path in capture mode, which no buffer tree over 13,000 loads meets.
Gating these outputs with the synchronizer's output before the bypass, or
a register stage on the reset in test mode, would remove them from the
capture mode's port budget.

Grouped by start point, the failing endpoints are: ``rst_n`` into
``u_config_registers`` (1,334), ``u_tile_tags`` (833),
``u_footprint_sequencer`` (100) and ``u_request_port`` (64), all by the
reset bypass above; ``u_fill_engine.buffer_read`` into the fill buffer
(637), a read select that fans out over the whole buffer; and
``product_profile`` (557) and ``sum_profile`` (90) in the conversion lanes.
So about 2,400 of the 4,374 endpoints go with the reset bypass, and most of
the rest with four select signals of wide fanout.

Hold misses (-14.0 ps) are all at the queue macros' write data, whose 50 ps
hold requirement is left for the hold repair after the clock tree.

Not run: timing in the four sign-off modes with placement parasitics,
repair after placement (the stock ``repair_timing`` after the tree), and any
run with the clock tree.

Pass 5, two lanes
-----------------

The same reading on pass 5 (``runs/place_outline.rst``), after the RTL
had registered the coefficient selects, split the filters' products and
moved the reset bypass into the synchronizer's last stage::

   setup wns -58.129 tns -2883.405
   hold wns -14.127
   failing clk endpoints: 194

Every failing endpoint starts at ``scan_en``, which the flow's constraints
leave free with a 355.6 ps input budget so that shift paths get hold repair.
Every sign-off mode fixes ``scan_en`` by case analysis, so these paths are
the flow's own. The 13,000 SE pins had not yet been buffered at global
placement. From registers, the worst paths are:

======== ================================================= ===================================================
slack    start                                             end
======== ================================================= ===================================================
+5.2     ``u_texel_crossbar.texel_set[10]``                ``u_chroma_filter.texels[3].cb_top[10]``
+9.4     ``u_texel_crossbar.texel_set[393]``               ``u_chroma_filter.texels[0].cr_bottom[10]``
+9.7     ``u_chroma_filter.texels[3].row_weight[0]``       ``u_chroma_filter.texels[2].cb_value[9]``
+10.7    ``u_conversion_lanes.valid_delay[0]``             ``lanes[1].u_convert_lane.y_difference[10]``
+11.7    ``u_footprint.luma_texture[13]``                  ``u_footprint.footprint[11]``
======== ================================================= ===================================================

These margins are with ideal clocks and placement parasitics. The clock
tree, the routed wires and hold repair are still to come, so the crossbar
to chroma filter stage is the first that will need attention.
