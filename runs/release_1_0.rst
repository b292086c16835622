Release 1.0 pass
================

Run ``release_1_0``. One fresh clone of main ran the whole flow and the
sign-off with the release bars on 8 threads, and the sign-off's verdict was
SIGNOFF PASS.

The clone was made at commit ``da88e27`` and ran ``make grt`` and
``make route``. Before ``make signoff SIGNOFF_FLAGS=--release`` continued
from there, it was brought forward to ``416bfb8``, the release commit, whose
changes are the post-route repair by threshold flavor (``flow/eco.tcl``),
the flags of ``make signoff``, the removal of the last pending row, and
records. No input of a stage up to detailed routing changed between the two
commits, which the content keys of the stages confirm: ``make signoff``
printed ``inputs unchanged`` for synthesis to routing, and ran the repair,
finish, the views and every check anew.

Stages
------

============== ============ ==================================================
stage          elapsed      result
============== ============ ==================================================
synthesis      3 min 39 s   105,159 cells in sign-off's count, 14,646 flops
floorplan      2 min 15 s   scan flop replacement, macros, pins, grid
placement      8 min 23 s   16 chains of 907 to 908 flops, 2 lockups
clock tree     10 min 16 s
global route   8 min 15 s   no overflow
detailed route 92 min 44 s  0 violations after 7 iterations (32,749, 3,851,
                            2,421, 59, 5, 5, 0), peak 38.8 GiB
post-route     4 min        14 flavor swaps, no net routed again
finish         5 min        fill, GDS from the repaired database
============== ============ ==================================================

Detailed routing gave the same violation counts in each iteration as run
``release_candidate`` on the same inputs, and the post-route repair saw the
same timing before it, so the routed database is that of the candidate.

Post-route repair
-----------------

``flow/eco.tcl`` on the routed database with its own extraction (ps)::

   eco: before slow setup 7.39 hold 11.17
   eco: before fast setup 193.59 hold -0.02
   eco: round 1 hold endpoints under 3.0 ps: 14
   eco: round 2 hold endpoints under 3.0 ps: 0
   eco: flavor swaps 14
   eco: after slow setup 7.39 hold 12.41
   eco: after fast setup 193.59 hold 3.06
   eco: after pins over their slew limit 0

The swaps are those listed in ``runs/eco_flavor.rst``: 13 launching flops
of scan links from LVT to RVT and the input buffer of ``axi_rdata[24]``.

Layout figures
--------------

From ``scripts/layout_report.tcl`` on ``6_final.odb`` with the parasitics of
the hand-off views (``make check-final``), equal to the candidate's in every
line:

================================ =============================================
die                              232.848 x 166.320 um (38,727 um2), ratio 1.4000
cells (taps included)            15,494.7 um2, macros 4,721.7 um2
utilization                      54.61% of the 37,021.5 um2 core
SLVT cells                       11,151 of 109,166 (10.21%)
hold buffers                     4,358, 317.7 um2, 2.05% of the cell area
clk at the registers, SS         293.8 to 356.1 ps (mean 329.5, spread 62.3)
clk at the registers, FF         179.0 to 216.3 ps (mean 203.1)
macro clocks ahead of the mean   34.6 to 66.9 ps at SS (u_luma_bank_1 35.7 ps)
scan chains                      16 of 907 or 908 flops (0.11% apart), 2 lockups
================================ =============================================

``make picture`` on this layout wrote a file equal byte for byte to
``doc/layout.png``.

Own checks on the final layout
------------------------------

- ``make views`` wrote the views at SS, TT and FF in three modes, each corner
  in a session of its own, and ``make views-readback`` passed all three
  corners (16, 12 and 12 items): at least 77.3 ps of setup slack
  (``req_ready`` at SS) and 21.0 ps of hold slack (register port inputs at
  FF) against the port budgets, in R0 and MY.
- ``make check-shift-exceptions``: PASS, 6 synchronizer first stages proved
  on no chain and 43 access registers proved to shift SI.
- ``make scan-sim-final``: PASS, 16 chains over 1,068 shift cycles.
- ``make four-state``: PASS, 7 control outputs known from 22.9 ns.

Sign-off
--------

``signoff run --release`` on the final layout (TT and the corners of each
mode, 8 threads)::

   SIGNOFF PASS glenboro_tex: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

=============== ======== =======================================================================
check           result   figures
=============== ======== =======================================================================
lock, size      pass
placement       pass     taps, legal placement
structure       pass
grid            pass
design, bench   pass     14 and 17 items; workload 93%, latency 23 cycles, BIST 2,582 cycles
crossings       pass     15 of 15 entries
coverage        pass     100% of 1,577 lines and 583 branches
lvs             pass     0 shorts, 0 of 109,001 nets open
equiv           pass     14,579 registers, 159 outputs and 884 macro inputs proved
parasitics      pass
electrical      pass     no pin over its slew or capacitance limit at SS, TT and FF
slack           pass     90 of 90: setup +7.4 ps at SS, hold +3.06 ps at FF, +6.6 ps at TT,
                         +12.4 ps at SS, in all four modes
corners         pass
power           pass     67.82 mW at TT on the workload, of which the macros 20.24 mW
macros          pass
ir              pass     1.23% on VDD, 1.12% on VSS (limit 2.4%)
sdc, clocks     pass     constrained and exceptions too, 23 exceptions with reasons
routing         pass     0 router violations, 0 opens, 0 shorts
drc             pass     0 markers in the judged rules
gatesim         pass     24 of 24, all runs on the synthesized and routed netlists
mutants         pass     30 of 30 and 19 of 20
rtl             pass     every register and macro input matches the RTL
goals           pass     7 of 7, die area 38,727 um2
faults          pass     14 of 14 damaged inputs caught
record          pass     20 of 20 figures within the record's bounds
frozen, rebuilt n/a
levels, antenna n/a
=============== ======== =======================================================================

The hold endpoint with the least slack is now ``request_data[47]`` to
``descriptors[891]/SI`` at FF (+3.06 ps). A release compares its figures
with ``runs/signoff.csv`` and cannot write it; the record then held the
figures of run ``release_candidate``, and every figure of this run lay within
its bounds. A second ``signoff run --record`` on the same layout in the same
clone (8 threads, 44 minutes) then gave SIGNOFF PASS (29 checks passed;
record not applicable as it writes) and renewed the record: hold slack from
-0.00002 to 0.003063 ns and power from 67.8237 to 67.8232 mW, the other 16
figures unchanged.

The command's notes, kept as they were printed: the DRC deck ran on 82 of the
die's 408 windows (``--seed`` draws others) and does not judge 49,856 markers
in 17 rules that stock blocks break too; the SRAM models are black boxes
taken as their LEF pins; paths that touch the macros are timed with their
typical views only; the RTL comparison holds with ``scan_en`` at 0, and 1,392
of 44,937 compare points rest on 20,000 random cycles rather than a proof;
mutant 90 (BIST fail reporting, unreachable without a faulty memory)
survives.

Time
----

The whole pass took 3 h 22 min on 8 threads: 35 minutes to global route,
94 minutes of routing, then ``make signoff`` for 72 min 45 s (4 minutes of
repair, 5 of finish, 12 of views, 8 of own checks and 43 of
``signoff run``). No other large job ran beside the detailed router. The
clean-clone test command (``.ci/run``, empty HOME) ran on ``416bfb8`` beside
the sign-off's first checks and passed (ci: 4 passed, 0 failed) in 23 min
11 s.
