Placement from a clean checkout
===============================

``bash .ci/run`` on a fresh clone of commit ``3ccda43``, with an empty home
folder, ran the testbench, the mutation check, the flow through detailed
placement with the scan chains stitched, both flow checks and
``signoff run --early``. It ended ``ci: 4 passed, 0 failed`` after 26 minutes
on 8 threads. The figures below were then read from its ``3_place.odb`` with
each mode's constraints, placement parasitics, the slow corner and ideal
clocks.

Figures
-------

============================== ======================================
die                            231.714 x 165.510 um, ratio 1.4000
placed cells (no taps)         99,115, of which 13,338 flops
cell area                      14,103 um2 (macros 4,722 um2)
utilization over the core      51.36%
SLVT share                     7.4% of the cells
scan chains                    16 of 828 or 829 flops, 2 lockups
============================== ======================================

====== =========== ===========
mode   setup WNS   setup TNS
====== =========== ===========
func   -1.6 ps     -0.0 ns
bist   -1.6 ps     -0.0 ns
capture -1.6 ps    -0.0 ns
shift  +654 ps     0
====== =========== ===========

The worst path in the core domain::

   Startpoint: u_conversion_lanes.valid_delay[0]
   Endpoint: u_conversion_lanes.lanes[1].u_convert_lane.y_difference[10]
      47   60.3  362.3 v place28381/Y (BUFx5_ASAP7_75t_L)
       1   85.7  448.0 v _106334_/Y (OA211x2_ASAP7_75t_R)
       ...  seven MAJx2 stages of the range-expansion subtract
                -1.6   slack (VIOLATED)

It is the lane's profile select, fanned out to 47 loads, ahead of the
subtract of ``y_offset``. The next endpoints are in the chroma filter
(-0.7 ps, then +2.2 ps). Against the bar of -45 ps (5% of the period) the
placed design meets timing in every mode, with no margin for the clock tree
and routing.

In func mode ``rst_n`` and ``cfg_rst_n`` reach only the first stages of the
two reset synchronizers and the asynchronous clear of the ``axi_arvalid``
register. No path runs from either reset pin to ``req_ready``, ``res_valid``,
``axi_rready`` or ``cfg_ack``.

Hold was read at the slow corner only, where it fails by up to 7.7 ps at
scan inputs with ideal clocks. The earlier passes read -14.1 ps at the fast
corner at the queue macros' write data. Hold is repaired after the clock
tree, which is not built yet.

Not run: the clock tree, routing, and timing with extracted parasitics.
