Power grid at the new phase
===========================

The first pass dropped 3.65% on VDD and 5.86% on VSS in the sign-off's
analysis, against 2.4%. The worst cells lay along the south edge, 19 um and
more below the first bump row, and only 15 bumps lay wholly on the block
(8 VDD, 7 VSS). The M8 and M9 straps were 1.6 um pairs at a 24 um pitch, a
sheet resistance of 6.0 ohm/sq for each net, and spreading from each bump
over that sheet gave most of the drop.

Fix
---

The die moved to 232.848 x 166.320 um, and the bump phase to 20.424 um and
11.160 um from the origin, which centres five columns and puts four rows
11 um in from the south and north edges: 20 bumps, 10 a net, the same set
in MY. M8 and M9, which carry no signals, became a mesh of 1.8 um straps at
a 6 um pitch for each net (1.34 ohm/sq), and the M7 pairs moved from 24 to
12 um. Each bump is fed at five points along each of the two M9 straps of
its net under the pad. The budget per level is in the specification's
power grid section.

Estimate
--------

``scripts/ir_estimate.tcl`` solves the grid of a database with OpenROAD's
analyzer. Each cell draws the mean workload power of its master from the
sign-off power report of run ``flow_first`` (``flow/ir_cell_power.tsv``,
written by ``scripts/ir_power_table.py``), scaled up to that run's cell
total where the clock tree and hold buffers are still missing, and each
macro its specified figure. It took 1.5 minutes a run on 4 threads.

============================================ ========== ========== ==========
database                                     VDD        VSS        source
============================================ ========== ========== ==========
flow_first routed, old grid, sign-off ir     3.65%      5.86%      sign-off
flow_first routed, old grid, estimate        3.51%      5.15%      estimate
new outline and mesh, placed (commit 36ce6e3) 0.78%      0.79%      estimate
============================================ ========== ========== ==========

On the placed database the estimate scaled the cells by 1.474 (65.6 mW
drawn), and five masters that the workload did not use drew a mean cell's
power. The worst VDD cell lies at (107.9, 42.0) beside the queue pair, the
worst VSS cell at (210.7, 4.9) beside the east chroma bank::

   ir_estimate: cells scaled by 1.474, 65.6 mW drawn
   ir_estimate: VDD worst drop 5.48 mV (0.78%) at (107.9140, 42.0000)
   ir_estimate: VSS worst drop 5.50 mV (0.79%) at (210.7350, 4.8600)

Drop maps (worst drop in each 2 um bin, yellow to dark red at the 2.4%
limit, white where no cell pin lies): ``runs/ir_grid_vdd.png`` and
``runs/ir_grid_vss.png``, written by ``scripts/ir_map.py``.

The estimate read the old grid an eighth low on VSS, so the sign-off figure
on the routed block is expected near 0.9%. It is confirmed only by the
sign-off's ``ir`` on the routed block.

The grid's layers M6 to M9 with their vias, streamed from the floorplan of
a worktree at commit ``81ac054`` and run through the kit's KLayout deck
alone (72 s), showed only two auxiliary via classes: V6.M7.AUX.2 (28) and
V7.M8.AUX.2 (80). The first pass's routed GDS, cut to the same layers,
shows the same two (28 and 70), and the sign-off's drc passed it. The
full deck on the whole floorplan GDS had not finished after 30 minutes and
was stopped; the routed block's DRC is judged by the sign-off.
