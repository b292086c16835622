Release candidate pass
======================

Run ``release_candidate``. One fresh clone of main ran the whole flow and
the sign-off on 8 threads. It missed hold by 0.02 ps on one path; the
post-route repair that closed it is run ``eco_flavor``
(``runs/eco_flavor.rst``), and the release itself is run ``release_1_0``
(``runs/release_1_0.rst``).
The clone was made at commit ``886fae4`` and ran ``make grt``. Before
``make signoff SIGNOFF_RECORD=--record`` continued from there, the clone was
brought forward to ``f216e24`` (post-route repair settings, records and
documents) and, while detailed routing ran, to ``3b7a3cd`` (shift-mode
exceptions and crossing entries under the register names that synthesis
now keeps). No input of a stage up to global routing changed between these
commits, which the content keys of the stages confirm: ``make signoff``
printed ``inputs unchanged`` for synthesis to global routing. The flow's
own inputs are those of ``3b7a3cd``.

Stages
------

============== ============ ==================================================
stage          elapsed      result
============== ============ ==================================================
synthesis      3 min 27 s   105,169 cells, 14,646 flops
floorplan      2 min 31 s   scan flop replacement, macros, pins, grid
placement      10 min 7 s   16 chains of 907 to 908 flops, 2 lockups
clock tree     12 min 8 s   setup +19.6 ps, 4,163 hold buffers
global route   9 min 44 s   no overflow (20.31%), setup +20.0 ps, hold +10.0 ps, 195 hold buffers
detailed route 104 min 36 s 0 violations after 7 iterations, 40.0 GB peak
post-route     stopped      12 slew and hold buffers, one SLVT swap; its routing stopped
finish         5 min 20 s   fill, extraction, GDS from the routed database
============== ============ ==================================================

Global routing left setup at +20.0 ps and hold at +10.0 ps with the flow's
constraints, so detailed routing started with timing met by its margin. It
ran seven iterations (32,749, 3,851, 2,421, 59, 5, 5 and 0 violations),
with 604,397 um of wire and 1,141,039 vias.

Post-route repair
-----------------

``flow/eco.tcl`` read the routed database with its own extraction::

   eco: before slow setup 7.4 hold 11.2
   eco: before fast setup 193.6 hold -0.0
   eco: before pins over their slew limit 0
   eco: repair cells added 12, moved or resized 0, flavor swapped 1, removed 0
   eco: repaired slow setup 13.9 hold 11.3
   eco: repaired fast setup 193.6 hold 0.4
   eco: repair nets to route 23

Routing took 7.4 ps of the 20 ps margin at SS. The repair placed 11 buffers
for the 20% slew margin and one hold buffer, and swapped one cell to SLVT.
Its detailed routing of the 23 nets then reported 446 violations at 30% of
its first pass and 1,054 at 80%, far more than 23 nets can carry, so it was
marking wiring that it had not touched, as in run ``eco_incremental``. It
was stopped at 80% (18 minutes in) to leave time for the sign-off, and
finish read the router's database. ``make`` then started the repair a
second time for the next target behind finish, since the failed stage had
left no database; that run was stopped too, and the stage now leaves the
router's database in its place (commit after this pass). The repair's
routing is not solved: why the router marks untouched wiring in a fresh
session is open.

Layout figures
--------------

From ``scripts/layout_report.tcl`` on ``6_final.odb`` with the parasitics of
the hand-off views (``make check-final``):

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

The outline was sized for the first pass's routed cell area (14,903 um2).
Synthesis now keeps 1,308 more flops, so the routed cells take 15,495 um2
and utilization is 54.61%, inside the specification's band of 53% within
2 points. The die area is the specification's (38,650 to 38,800 um2).

Own checks on the final layout
------------------------------

- ``make views`` wrote the views at SS, TT and FF in three modes, and
  ``make views-readback`` passed all three corners (16, 12 and 12 items):
  at least 77.3 ps of setup slack (``req_ready`` at SS) and 21.0 ps of hold
  slack (register port inputs at FF) against the port budgets, in R0 and MY.
- ``make check-shift-exceptions``: PASS, 6 synchronizer first stages proved
  on no chain and 43 access registers proved to shift SI.
- ``make scan-sim-final``: PASS, 16 chains over 1,068 shift cycles.
- ``make four-state``: PASS, 7 control outputs known from 22.9 ns.

Sign-off
--------

``signoff run`` on the final layout (TT and the corners of each mode, 8
threads), in the order of its report:

=============== ======== =======================================================================
check           result   figures
=============== ======== =======================================================================
lock, size      pass
placement       pass     taps, legal placement
structure       pass
grid            pass
design, bench   pass     17 of 17 items; workload 93%, latency 23 cycles, BIST 2,582 cycles
crossings       pass     15 of 15 entries, under the register names that synthesis keeps
coverage        pass     100% of lines and branches
lvs             pass
equiv           pass
parasitics      pass
electrical      pass (a) no pin over its slew or capacitance limit at SS, TT and FF
slack           open     setup met everywhere; hold -0.02 ps at FF in all four modes on one path
corners         pass
power           pass     67.8 mW at TT, of which the macros 20.24 mW
macros          pass
ir              pass (a) 1.23% on VDD, 1.12% on VSS (limit 2.4%)
sdc, clocks     pass     constrained and exceptions too, 23 exceptions with reasons
routing         pass     0 router violations
drc             pass
gatesim         pass     24 of 24 items, all runs on the synthesized and routed netlists
mutants         pass     30 of 30 and 19 of 20
rtl             pass (a) every register and macro input matches the RTL
goals           pass     7 of 7, die area 38,727 um2
faults          pass     14 of 14 damaged inputs caught
record          written  18 figures to ``runs/signoff.csv``
levels, antenna n/a
frozen, rebuilt n/a
=============== ======== =======================================================================

The hold miss::

   fail hold/func/FF: -2e-05 ns (at least 0), res_data[62]$_DFF_P_/QN to
   u_result_port.entries[8].held[41]$_DFF_P_/SI; 1 of 29981 endpoints miss

(a) Every item of these checks passed. The report marks each check failed
only by its stale row in the clone's pending list (slew, drop and RTL
matching, which this pass closed): the command fails a row under which
nothing fails. The committed list now holds only the hold row; the run was not
repeated against it. ``signoff run --release`` was not run, since an item
is open.

Drop maps of the sign-off's analysis (worst drop in each 2 um bin, yellow to
dark red at the 2.4% limit): ``runs/release_ir_vdd.png`` and
``runs/release_ir_vss.png``.

Time
----

The whole pass took 4 h 35 min on 8 threads: 40 minutes to global route, 20
minutes waiting for memory (a stale DRC job of another run held 6.5 GB and
the detailed router needs 40 GB), 105 minutes of detailed routing, 26
minutes in the post-route repair and 12 more in its second start, 33 minutes for finish, views and the own
checks, and 45 minutes for ``signoff run``.

Not done
--------

- The post-route repair's routing: why the detailed router, on a routed
  database in a fresh session, marks wiring that it did not touch is open.
  A Vt swap of the launching flop, which keeps every pin and wire, is the
  next step for the 0.02 ps.
- The release bars (``--release``) were not run.
- Both were taken up after this pass: the repair swaps threshold flavors
  and routes nothing again (run ``eco_flavor``).
