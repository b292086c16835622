Release 1.4 run
===============

Run ``release_1_4``. The layout of run ``release_1_3`` failed its sign-off
on slew at FF (22 pins over the 320 ps limit, on two nets of about a hundred
loads) and on the planted fault ``queue_no_read_ahead``, which the bench no
longer caught. This run mends both: a slew repair of the large nets at global
route (``flow/grt_flops.tcl``, commit ``036888a``) and a queue-drain case in
``+test=latency`` (commit ``aa87aa0``). Synthesis, the floorplan, placement
and the tree were kept from ``release_1_3``, whose inputs are unchanged;
global and detailed routing and every later stage ran again, with 8 threads.
A first attempt at the slew repair (run ``grt_slew_wide``) went through to a
sign-off of its own and is recorded here too.

Slew on large nets
------------------

The 22 pins over the limit in ``release_1_3`` were loads of two nets that
placement's repair drives from one ``BUFx10`` each, with 101 and 96 loads.
The driver of the first switches in 21 ps, yet its far pin reads 319 ps at
FF after 106 ps of wire delay on a net of 88 um (27 um on M2, 48 on M3, 13
on M4), so the wire, not the driver, sets the slew. Global routing had
estimated 217 ps there, under the flow's repair target of 256 ps (a
``SLEW_MARGIN`` of 20%).

Comparing the estimate at global route with the extracted slew after
routing, net by net, gave these largest ratios (nets of 24 loads or more
whose estimate was over 120 ps, run ``grt_slew_wide``):

================ ======= ================================================
loads            nets    largest ratio, extracted to estimated
================ ======= ================================================
24 to 39         508     1.46 (132 to 192 ps)
40 to 63         370     1.29 (168 to 217 ps)
64 and more      58      1.60 (170 to 272 ps)
================ ======= ================================================

In ``release_1_3`` with the flow's margin, no net under 64 loads came
within 48 ps of the limit (worst 271.6 ps, on 48 loads).

Run ``grt_slew_wide`` repaired every net at global route to 40% under the
limit (192 ps, so that 1.6 times it stays under 320 ps). It cleared the
slew misses, but the repair put 576 buffers into 342 nets, setup at global
route fell from +19.71 to +11.19 ps, and the final utilization was 55.16%,
over the specification's 53% within 2 points. ``release_1_4`` repairs only
the nets of more than 64 pins to that margin, by the resizer's repair of one
net at a time, and leaves the rest at the flow's margin.

In ``release_1_4`` the repair took 79 nets of more than 64 pins and added
27 buffers to 26 of them (the log line names them nets of more than 64
loads; it counts pins, the driver's among them). The setup repair after it
came to the same +19.71 ps as in ``release_1_3``.

The read-ahead fault
--------------------

Since the residency mend of ``release_1_3``, the patterns and bursts of
``+test=latency`` take the same cycles with the queue's read-ahead as
without it. A formal comparison of the queue alone with and without it (a
miter of two copies under SymbiYosys, run outside the tree and not kept in
it) found a trace of nine cycles in which they differ: four entries in the head registers
and the macros, four pops from the cycle p, and a fifth entry arriving at
p+2. With the read-ahead, the fourth entry's word has arrived by then and
the fifth bypasses into a free head register; without it, that word arrives
at p+2 and takes the queue's one append of the cycle, so the fifth is
written to the macros and becomes head two cycles later.

The queue-drain case of ``+test=latency`` reaches this from the ports:
four one-cycle pixels wait for the same two fills and a fifth follows the
fourth request by every gap across their release, at L1 latencies of 24
and 25 cycles. With four lanes the spacing of the fifth result after the
fourth (``make bench-lanes4`` at commit ``aa87aa0``, and on a copy with
the fault's patch applied):

=========== ======================== ========================= =========================
L1 latency  gap (cycles)             present RTL               read-ahead removed
=========== ======================== ========================= =========================
24          55 to 62                 1 1 1 1 1 1 2 3           1 1 1 2 3 1 2 3
25          56 to 63                 1 1 1 2 1 1 2 3           1 1 1 2 3 1 2 3
=========== ======================== ========================= =========================

The allowance is 1 1 1 1 1 1 2 3 for both. The gap at which the fifth
result comes 2 cycles after the fourth with the present RTL (L1 latency
25) is the alignment p+1, where the same single append sends the fifth
through the macros in the RTL too; the bench prints it and does not judge
it, and review row R35 lists it. With the fault, ``make bench-lanes4`` fails
with::

   queue drain, L1 latency 24, fifth request 59 cycles after the fourth:
   the fifth result came 3 cycles after the fourth, more than the 1 that
   the later of its issue cycles and its own resident latency of 20 cycles
   allow

With two lanes the spacing is 2 at every gap but the last (3), with the
fault and without it, and every gap is judged.

Stages
------

=============================== ============ =============================================
stage                           elapsed      result
=============================== ============ =============================================
global route                    14 min       slew repair of 79 nets, 27 buffers; setup
                                             -17.08 to +19.71 ps, hold +10.00 ps, no pin
                                             over its slew limit, design area 20,305 um2
detailed route                  1 h 15 min   0 violations after 7 iterations (20,741,
                                             3,017, 2,053, 27, 7, 7, 0), peak 39.5 GiB
post-route repair, finish       9 min        25 hold swaps to a slower flavor (fast hold
                                             3.07 ps, slow setup 9.37 ps), no pin over
                                             its slew limit; fill, GDS
views                           14 min       the hand-off views
own checks and ``signoff run``  50 min       side by side, 4 and 8 threads
=============================== ============ =============================================

Run ``grt_slew_wide`` (commit ``2cd575d``) took the same stages with the
margin on every net: detailed route 1 h 19 min and 0 violations after 7
iterations, 18 hold swaps, setup +5.77 ps at SS and hold +3.08 ps at FF, no
pin over its slew limit (worst 271.6 ps at FF), 110,633 cells. Its layout
report failed on utilization (55.16%), and its ``signoff run --record``
read 27 passed, with ``electrical`` failing only because the pending slew
row had nothing left under it and ``faults`` open on the read-ahead fault.
Its figures were not committed.

Own checks on the final layout
------------------------------

They ran beside ``signoff run`` (``own: 6 passed, 0 failed``).

- Layout report: PASS. Utilization 54.85%, SLVT 8.28% of 110,074 cells,
  hold buffers 1.98% of the cell area (4,242), 16 chains of 894 and 895
  flops (0.11% apart) with 2 lockups, ``clk`` registers 291.8 to 348.3 ps
  at SS and every macro 29.2 to 55.8 ps ahead of their mean.
- ``make views-readback``, ``make check-shift-exceptions``, ``make
  scan-sim-final``, ``make four-state`` and ``make bist-faults``: PASS.

Sign-off
--------

``signoff run --record`` on the final layout (8 threads)::

   SIGNOFF PASS glenboro_tex: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

=============== ======== =======================================================================
check           result   figures
=============== ======== =======================================================================
bench           pass     17 items; workload 93%, resident latency 24 cycles, BIST 17,998
                         cycles
coverage        pass     100% of 1,625 lines and 606 branches
mutants         pass     30 of 30 and 20 of 20
gatesim         pass     24 of 24
equiv           pass     14,391 registers, 159 outputs and 884 macro inputs proved
lvs             pass     0 shorts, 0 of 109,919 nets open
drc             pass     0 markers in the judged rules, 82 of 408 windows
routing         pass     0 opens, 0 shorts, 0 violations, nothing above M7
slack           pass     90 of 90; setup +9.37 ps at SS, hold +3.07 ps at FF, +6.00 ps at
                         TT, +9.26 ps at SS
electrical      pass     no pin over its limit; worst slew 293.5 ps at FF (``_188923_/A1``)
ir              pass     1.38% on VDD and 1.24% on VSS
power           pass     67.12 mW at TT on the workload
faults          pass     18 of 18; ``queue_no_read_ahead`` caught by the queue-drain case
=============== ======== =======================================================================

Against ``release_1_3``, setup at SS fell from +15.06 to +9.37 ps after
routing while it stayed at +19.71 ps at global route. The worst path runs
from ``texel_set[11]`` to ``u_chroma_filter.texels[1].cb_bottom[11]``; its
cause was not traced. The 18 figures that ``--record`` wrote are committed
in ``runs/signoff.csv``.

Not run: a release pass (``make signoff SIGNOFF_FLAGS=--release``) from a
fresh clone, and further DRC window draws on this layout.
