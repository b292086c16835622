Release 1.3 run
===============

Run ``release_1_3``. The RTL that registers the residency of an entry
arriving at an empty head from the queue macros (commit ``a120cb2``) was
taken through the whole flow and ``signoff run --record`` on this machine,
with 8 threads at every stage. Synthesis, the floorplan, placement and the
tree ran once; global routing ran twice, the second time with the last
setup repair of ``flow/grt_flops.tcl`` (commit ``d0533c4``), and detailed
routing once, from that second global route.

Function before the layout
--------------------------

- ``make bench-lanes4`` with the RTL of the commit before the mend and the
  new latency test: ``BENCH FAIL``. The 150 pixels of the pattern 223 took
  200 cycles from the first result to the last, against 199 for their
  plans, and each of the first nine bursts one cycle more than its plans
  (for example 24 cycles for 18 pixels, whose plans take 23); the bench
  stopped at its tenth error.
- ``make bench-lanes4`` with the mend: ``BENCH PASS`` in all four runs;
  the 150-pixel runs of 223 and 22S at 4.01 cycles a repetition, as their
  plans give, every burst within its plans, workload 0.5961 pixels a cycle
  (59% of the four-lane peak).
- ``make function`` (signoff ``--only lock,design,bench,coverage,mutants``,
  4 threads): lock, design 14 of 14, bench 17 of 17 (resident latency 24
  cycles, workload 93%), coverage, mutants 100% and 100%.

Global route
------------

The first global route of the new netlist (104,726 cells synthesized)
ended with setup at -15.8 ps after the stock repair, 39 endpoints under
zero: ``rgb_blue[20]`` to ``[29]`` (the blue sum and clamp of lane 0, texel
2) and ``u_chroma_filter.cb_value[9]``. The worst path runs from
``lanes[0].u_convert_lane.partial[2][8]`` through 22 SLVT cells to
``rgb_blue[29]``, launched and captured by LVT ``SDFHx1`` flops; release
1.2's netlist met the same path with about 35 ps more. The tree's
uncommon part of the two clock paths costs 18 ps after reconvergence
pessimism (385.0 ps launch against 336.3 ps capture).

The platform hands the flow's dont-use list, which holds ``SDF*`` so that
synthesis maps no scan flop, to every repair, so no flop could take a
faster flavor or size. Trials on the first global route's database, each
from the same start:

================================================ ============ ===========
trial                                            setup (ps)   hold (ps)
================================================ ============ ===========
stock repair at the stage                        -17.39       +10.00
all 61 flops of the paths under 20 ps made SLVT  -11.26       +1.76
setup repair again, flops kept out               -16.75       +10.00
setup repair again, SDFH cells free              +20.05       +10.00
clock pins moved to nearby leaves, 35 moves      -19.00       -4.47
================================================ ============ ===========

The fourth is ``flow/grt_flops.tcl``, run after the stock repair at the
stage. In the second global route: setup -17.08 to +19.71 ps, 120 cells
resized (49 up in size, 71 to a faster flavor), 7 buffers and 2 clones,
one hold buffer, hold +10.00 ps, no overflow (M2 42.6%, M3 35.3%).

Stages
------

=============================== ============ =============================================
stage                           elapsed      result
=============================== ============ =============================================
synthesis to the tree           32 min       104,716 cells synthesized; 52.46% placed,
                                             54.72% projected; setup -2.0 ps after the
                                             tree's repair
global route (first)            13 min       -15.8 ps setup after the stock repair
global route (second)           17 min       +19.71 ps setup, +10.00 ps hold, no overflow
detailed route                  1 h 16 min   0 violations after 7 iterations (31,537,
                                             3,687, 2,230, 45, 5, 5, 0), peak 39.3 GiB
post-route repair, finish       9 min        21 hold swaps to a slower flavor (fast hold
                                             3.04 ps), 2 drivers to a faster flavor for
                                             slew (25 pins over at FF to 22); fill, GDS
views                           14 min       the hand-off views
own checks and ``signoff run``  44 min       side by side, 4 and 8 threads
=============================== ============ =============================================

Own checks on the final layout
------------------------------

They ran beside ``signoff run`` (``own: 6 passed, 0 failed``).

- Layout report: PASS. Utilization 54.82%, SLVT 8.28% of 110,047 cells,
  hold buffers 1.99% of the cell area (4,242), 16 chains of 894 and 895
  flops (0.11% apart) with 2 lockups, ``clk`` registers 291.6 to 347.8 ps
  at SS and every macro 28.9 to 55.8 ps ahead of their mean.
- ``make views-readback``: 3 corners passed.
- ``make check-shift-exceptions``: PASS, 2 exceptions proved.
- ``make scan-sim-final``: PASS, 16 chains over 1,055 shift cycles.
- ``make four-state``: PASS, 7 control outputs known from 22.9 ns.
- ``make bist-faults``: BENCH PASS in each of 4 parts, 626 faulty runs.

Sign-off
--------

``signoff run --record`` on the final layout (8 threads)::

   SIGNOFF FAIL glenboro_tex (not signed off): 27 passed; failed:
   electrical, faults; not applicable: frozen, antenna, rebuilt, levels,
   record

=============== ======== =======================================================================
check           result   figures
=============== ======== =======================================================================
bench           pass     17 items; workload 93%, resident latency 24 cycles, BIST 17,998
                         cycles
coverage        pass     100% of 1,625 lines and 606 branches
mutants         pass     30 of 30 and 20 of 20
gatesim         pass     24 of 24
equiv           pass     14,391 registers, 159 outputs and 884 macro inputs proved
rtl             pass     every register and macro input matches the RTL
lvs             pass     0 shorts, 0 of 109,892 nets open
drc             pass     0 markers in the judged rules, 82 of 408 windows
routing         pass     0 opens, 0 shorts, 0 violations, nothing above M7
slack           pass     90 of 90; setup +15.06 ps at SS, hold +3.04 ps at FF
ir              pass     1.38% on VDD and 1.24% on VSS
power           pass     67.11 mW at TT on the workload
electrical      fail     21 of 25: slew/MODE/FF in all four modes, 22 pins over the 320 ps
                         limit, worst 326.9 ps at ``_103412_/A``
faults          fail     17 of 18: ``queue_no_read_ahead`` is no longer caught
=============== ======== =======================================================================

Slew at FF. The 22 pins are loads of two nets that placement's repair
drives from one ``BUFx10`` each: the result port's ``read_pointer[1]``
(101 loads: 50 ``OA211x2`` and 50 ``NAND2x1`` of RVT and a buffer) and a select net of
96 ``AND2x2`` of RVT. Global routing estimated 217 and 250 ps at their far
pins; the routed wiring gives 327 and 322 ps. The post-route repair gave
both drivers the SLVT flavor, which has no faster one; a flavor swap of
the drivers' own drivers moved nothing (tried on the final database). A
split of the nets or a stronger driver needs routing before or after
detailed routing, and neither has run. One rough trial on the second
global route's database set a fanout limit of 64 for the whole design and
ran the design repair: 65 signal nets were over it, 80 buffers went in, and
setup read -269 ps with the new nets not routed again, so a limit for all
nets is no fix as it stands.

The read-ahead fault. The planted fault takes the queue's read-ahead away.
With the residency registered for an entry that arrives at an empty head
from the macros, ``make bench-lanes4`` gives the same cycle counts with the
fault as without it (the workload takes 54,967 cycles in both, and every
pattern and burst meets its plans), so the row's command exits 0. Its
expected text was also changed to the latency test's new message. No test
yet tells the two apart.

Both items stand in ``signoff/pending``. ``signoff run --only
lock,electrical,faults`` with those rows (8 threads) reads both as open::

   SIGNOFF PARTIAL glenboro_tex (not signed off): 1 passed; open:
   electrical, faults

The 18 recorded figures that ``--record`` wrote to ``runs/signoff.csv``
were not committed, since the layout is not signed off; the record stays
that of release 1.2.
