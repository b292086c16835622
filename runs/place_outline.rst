Outline from the measured cell area
===================================

Three passes of ``make place`` on the full RTL (``LANES = 4``) fixed the die.
Each used the same netlist (127,362 cells after synthesis) and the flow as
committed, with only ``DIE_AREA`` and ``CORE_AREA`` changed. The core sits
2.16 um (8 rows) inside the die on every side, which puts every macro origin
on a multiple of 2.16 um, a row boundary and an M4 track at once.

Derivation
----------

Utilization counts standard cells with taps, without fill and decap, plus
the macros (4,721.7 um2), over the core. For a die of height ``h`` and width
``1.4 h`` the core is ``(1.4 h - 4.32)(h - 4.32)``. Setting it to
``(cells + 4,721.7) / 0.53`` and rounding ``h`` to whole rows gives:

====== ===================== ================= =============== ==========
pass   cell area used        die (um)          core (um2)      measured
====== ===================== ================= =============== ==========
1      synthesis estimate    273.294 x 195.210 51,344          43.2% at floorplan
2      17,459 at floorplan   250.992 x 179.280 43,158          55.3% placed
3      19,162 placed         256.284 x 183.060 45,036          53.1% placed
====== ===================== ================= =============== ==========

Pass 1 started from the synthesis area (15,741 um2) with guesses for scan
and taps. Its floorplan measured 17,459 um2 after scan replacement and taps,
and pass 2 was sized on that, with 4% for placement buffering. Placement
added 9.7% (the timing-driven placer buffered the reset and scan enable
trees and 1,020 long nets), so pass 2 came out at 55.3%. Pass 3 was sized on
the placed area of pass 2 and came out at 53.13%, inside the floorplan
check's band of two points.

``scripts/check_floorplan.tcl`` on pass 3::

   die 256.284 x 183.060 um, ratio 1.4000
   cells without taps: 161404
   cells 19204.8 um2, macros 4721.7 um2, core 45036.0 um2, utilization 53.13%
   north band free of macros: 93.54 um
   check_floorplan: passed

The placed figure includes 12,954 TIELO cells that hold the scan inputs
until the chains are stitched, and no clock tree or hold buffers. The clock
tree and hold repair will add more, so the outline is to be derived again
from the cell area of the first routed pass.

Two lanes
---------

The RTL then moved to ``LANES = 2`` and split several long stages. Pass 4
ran ``make place`` from a clean build folder on that RTL (108,549 cells
after synthesis, 13,847 um2 without the macros) inside an outline sized from
pass 3 scaled by the synthesis areas. Placement buffered far less, since
timing was now close, and the outline came out too large:

====== ===================== ================= =============== ==========
pass   cell area used        die (um)          core (um2)      measured
====== ===================== ================= =============== ==========
4      16,980 estimated      244.566 x 174.690 40,930          47.5% placed
5      14,704 placed         231.714 x 165.510 36,653          see below
====== ===================== ================= =============== ==========

``scripts/check_floorplan.tcl`` on pass 4::

   cells without taps: 112342
   cells 14704.0 um2, macros 4721.7 um2, core 40930.7 um2, utilization 47.46%
   FAIL: utilization 47.46%, not 53% within 2 points

Pass 5 is sized on the placed area of pass 4, with the RTL of the same
hour (101,463 cells after synthesis), and lands inside the band::

   die 231.714 x 165.510 um, ratio 1.4000
   cells without taps: 112375
   cells 14682.3 um2, macros 4721.7 um2, core 36653.6 um2, utilization 52.94%
   north band free of macros: 75.99 um
   check_floorplan: passed

``make place`` on pass 5 ended with ``check_flow: passed``. From a clean
build folder, synthesis, floorplan and placement took 29 minutes in pass 4.

Faults found on the way
-----------------------

``check-flow`` on pass 2 failed with ``FAIL: 58618 supply pins are not
connected``: the buffers that placement adds have no supply connection until
``global_connect`` runs again. ``flow/detail_place.tcl`` now runs it after
detailed placement, and pass 3 passed.

The first floorplan repair stalled at -1,634 ps on ``cfg_rdata``. With
``test_mode`` left free in the flow's constraints, the path from
``test_mode`` (an input on ``clk``) through the reset synchronizer's bypass
to ``cfg_rdata`` (an output on ``cfg_clk``) fell under the crossing bound of
888.9 ps less the 2 ns output budget. The flow's constraints now time the
resets as data, as capture mode does, and take ``test_mode`` out as a
start point, since it is static in every mode. The sign-off modes are
unchanged.

Run times on 8 threads: synthesis 5 min 39 s, floorplan 7 min (of which
the stock setup repair takes 5), global placement 8 min, resizing 1 min,
detailed placement 2 min.
