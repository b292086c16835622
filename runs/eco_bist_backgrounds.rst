ECO bist_backgrounds on the release 1.1 layout
==============================================

Run ``eco_bist_backgrounds`` brought the BIST change of release 1.2 (March C-
over seven data backgrounds, compared next to each macro) into the routed
database of release 1.1 with the ECO targets of ``eco.mk``. It ran in a clone
of the repository at ``/work/rel11`` whose build folder holds the release pass
``release_1_1`` (every release stage printed "inputs unchanged"), on 8 threads.
The scripts were changed between the attempts below; the stage keys rerun only
what a change touches.

Synthesis and import
--------------------

The patched copy (``rtl.patch`` and ``bench.patch``) synthesized with the
release's script to 106,039 cells and 18,351.5 um2, against 105,169 cells and
18,227.9 um2 for release 1.1, so +123.7 um2 at synthesis against the budget of
145 um2 (3 min 35 s). ``flow/eco_plan.py`` read both netlists (1 min)::

   eco_plan: registers paired by function 1289
   eco_plan: endpoints changed 103 ({'flop': 103}), flops added 24,
             flops removed 14, registers renamed 1289, cells imported 1353

The 1,289 renamed registers are the read registers of the eight banks and the
queue head, the wrappers' data registers and the engine's last check stage,
which now drive nets between other units and take those nets' names. They keep
their places and names in the layout. The changed endpoints are the engine's
data word (64), its address, enables and control, the bank wrappers' BIST
enables, ``run_fail``, ``run_macro`` and the TAP's shift and output registers.
The added flops are the ten compare registers, the background, gap, polarity
and run-choice registers of the engine, the three status background bits and
the TAP's ``zero_only``. The removed flops are the engine's ten central
``mismatch`` registers and four ``check_expect`` registers.

A first draw of the plan with unbiased random patterns missed the compare
registers: a 64-input AND or OR reads 1 on almost every unbiased pattern, so
the old and new compare functions looked equal. The plan now uses patterns at
six densities of ones, which tell them apart, and the sign-off's ``equiv``
compares the final netlist with the patched netlist as the last word.

``flow/eco_import.py`` (1 min)::

   eco_import: cells imported 1353
   eco_import: cells swept 540
   eco_import: endpoints rewired 103
   eco_import: flops added 24
   eco_import: flops removed 14
   eco_import: flops stitched 23
   eco_import: cell area added 179.57 um2, removed 59.79 um2, net 119.77 um2

The 23 scan flops went to the nearest link of any chain that stays within 2%
of the shortest, each adding at most 1.8 um of scan wire. A first version
took the shortest chain only and put 14 of them on chain 3, across the die
from their compare units. The chains now hold 904 to 914 flops (1.1%).

Placement and global routing
----------------------------

``flow/eco_place.tcl`` legalized the 1,377 new cells with 108,612 cells locked
(none moved) and routed the unwired nets globally without overflow::

   eco: utilization 54.93% of the core (cells and macros 20336.2 um2)

The M1 and M2 wiring of 2,018 nets (1,899 signal and 119 clock nets) crossed
a new cell or lay within 0.1 um of one, and ``flow/eco_release.py`` took their
wires off, so 3,395 nets were to be routed: the 1,381 new and rewired nets and
these 2,018.

Detailed routing
----------------

Why the router marks wiring that it did not touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The post-route repair of the release candidate (run ``release_candidate``)
routed 23 nets on the routed database and counted 446 violations at 30% of the
router's first pass and 1,054 at 80%, far more than 23 nets can carry. Its
nets that kept their wires had their global route guides dropped, so that the
router would route only the others. Attempt 1 below did the same on this ECO,
and the router stopped in its third pass on a net that it had not been asked
to route::

   [ERROR DRT-1231] Pin descriptors\[352\]$_DFF_P_/SE does not have access point

The pin's net (``net29650``, a scan-enable branch of 46 pins) kept its wires
and had no guides, and the flop lies 33.5 um from the nearest new cell. So the
router takes every wired net in a window into its search and repair: where a
new route meets existing wiring, it rips up the old net too. A net without
guides can then neither be planned nor reach its pins, which leaves markers
that no later pass removes (the thousand of ``release_candidate``) or stops
the router (this attempt). Wire type ``FIXED`` does not stop it.

The fix holds every net that keeps its wires as special wiring: ``flow/
eco_hold.py`` turns each such net's wire into special wires of the same shapes
in a scratch copy, which is written as DEF and read into a session of its own
(``flow/eco_route.tcl``), where global and detailed routing see only the nets
without wires. ``flow/eco_splice.py`` then copies the routed nets' entries
into the DEF of the ECO's own database, and ``flow/eco_route_merge.tcl`` reads
that DEF back. The held nets' wiring is therefore the release's, shape for
shape.

============================ ================ =================== ==================
attempt                      nets routed      passes              end
============================ ================ =================== ==================
``release_candidate`` repair 23               stopped at 80% of 1 1,054 violations
1: guides dropped            3,276            2 and part of 3     DRT-1231, 38.5 GB
2: wired nets held           3,276            20 (stopped)        1 violation left
3: clock nets released too   3,395            8                   0 violations, 20 GB
============================ ================ =================== ==================

Attempt 1 counted 12,387 violations after its first pass and 2,415 after its
second, with a peak of 38.5 GB. Attempt 2 went from 6,191 to 1 in six passes,
and the last one, a short on M2 between the held clock net
``clknet_leaf_0_clk_regs`` and a new net, stayed: the release step had
looked only at signal nets, so a clock leaf held its wire over a new cell's
pin. Attempt 3 also takes the wires off clock nets that cross a new cell, and
went 6,030, 815, 552, 30, 8, 3, 3, 0 in eight passes (25 min 36 s for import,
placement and routing together, 20 GB).

Parasitics of a database read from DEF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first read-back of attempt 3 came from a session that read only the LEF
files and the spliced DEF. The release's repair (``flow/eco.tcl``) then
extracted it at +28.2 ps of setup at SS, and the same wiring written again by
a flow session at -8.0 ps with 25 pins over their slew limit. Both SPEFs have
the same nets and the same 102.6 pF in all, but the first has 17.3 Mohm of
wire resistance in all and the second 36.6 Mohm (release 1.1: 36.0 Mohm).
Every flow session sets the platform's layer resistances (``setRC.tcl``,
``set_layer_rc``), which the database keeps and extraction reads, and a
database made from LEF and DEF has the LEF's values instead. The read-back now
loads the libraries for their units and sets the same resistances.

Repair after routing
--------------------

With the real parasitics the routed ECO had -7.97 ps of setup at SS, on the
pixel queue's head register (``bist_read_data[521]`` to ``[566]``, names of
release 1.1), and 25 pins over the 320 ps slew limit, all loads of
``net27796``, a 112-pin net that the ECO routed again because its M2 wiring
crossed a new cell. Its wire grew from 100.4 to 102.4 um, with a little more
on M3, and its slowest pins went from under the limit to 332.6 ps. The two
repairs keep every other wire:

- ``flow/eco_slew.tcl`` sizes and buffers for slew on the extracted wiring:
  ``repair_design`` added one buffer (``wire1``) to ``net27796``. The nets on
  the buffer and the 12 nets whose wires cross it were routed again with all
  others held (14 nets, 156, 48, 10 and 0 violations in four passes).
- ``flow/eco_timing.tcl`` gives the cells of each path under 5 ps of setup at
  SS, endpoint first, and each driver of a pin over its slew limit, their next
  faster threshold flavor, where no signal pin's hold at FF falls below the
  smaller of its value before and 3 ps: 41 swaps in two rounds.

Then ``flow/eco.tcl``, the release's hold repair, found no endpoint under 3 ps
at FF and swapped nothing.

==================== ========== ============ ============ =============
figure (flow's view) routed     after sizing after flavor after hold
==================== ========== ============ ============ =============
setup at SS (ps)     -7.99      -7.97        +5.40        +5.40
hold at FF (ps)      +3.20      +3.20        +3.20        +3.20
pins over slew limit 25         0            0            0
==================== ========== ============ ============ =============

Finish and the ECO's own checks
-------------------------------

The release's finish step wrote ``6_final.odb`` and the GDS (20 min 16 s for
the read-back, the slew round, the repairs and finish). On that layout, with
the views written by ``make eco-views``:

- ``make eco-check-final``: every item passes; die 232.848 x 166.320 um,
  cells 15,614.8 um2 with taps (release 1.1: 15,494.7), utilization 54.93%,
  SLVT 10.35% of the cells, hold buffers 2.03% of the cell area, 16 chains of
  904 to 914 flops (1.11% apart).
- ``make eco-views-readback``: 3 corners pass, after the read-back learned to
  read a chain description with one field a line (it stopped on it first).
- ``make eco-lef-compare``: the abstract's size and all 452 pins equal
  release 1.1's.
- ``make eco-check-shift-exceptions``: pass.
- ``make eco-scan-sim-final``: 16 chains pass over 1,074 shift cycles.
- ``make eco-four-state``: 7 control outputs known from 22.9 ns.
- ``make eco-bist-faults``: BENCH PASS in each of four parts, 626 faulty runs
  (624 failing as expected, the two read-destructive cases passing as the
  limit of the algorithm) and 626 passing runs, 404 s.
- ``make eco-frozen``: the committed frozen table equals the one written from
  this run's reports.

Sign-off
--------

``signoff run signoff/glenboro_tex_bist_backgrounds.toml --record`` on this
layout (8 threads, 49 min 10 s, started beside the own checks above)::

   SIGNOFF FAIL glenboro_tex_bist_backgrounds (not signed off): 21 passed;
   failed: gatesim, equiv, rtl, frozen, routing, drc, lvs, parasitics, goals;
   not applicable: antenna, rebuilt, levels, record

Its figures: setup +5.4 ps and hold +3.2 ps over every mode and corner, power
67.91 mW (release 1.1: 67.82), 106,197 synthesized cells, wire 613,920 um. The
18 figures it wrote to ``runs/signoff.csv`` are not kept, since the layout is
not signed off.

=========== ============== ================================================================
check       result         figures and cause
=========== ============== ================================================================
design      pass           14 items; BIST 17,998 cycles on the idle block
bench       pass           12 runs; 27.5 s together, ``+test=bist`` 6.1 s, timed one by one
                           on the sign-off's build beside two other jobs
coverage    pass           5 items
mutants     pass           2 items (30 and 20 drawn)
crossings   pass           16 items, with the new qualified crossing of ``bist_zero_only``
slack       pass           90 items, every mode at SS, TT and FF
faults      pass           2 items: ``eco_last_background`` and ``eco_lef_pin`` caught
electrical  pass           25 items (no slew over after the slew round)
power, ir   pass           5 and 2 items
grid        pass           7 items, once the new cells' supply pins were connected (the
                           first try, stopped, found them open)
frozen      fail           10 of 11: ports, pins, pin order, outline, placement, clock tree
                           and M8, M9, V7, V8 pass; the table named 3 patterns that match no
                           change (the new cells, the slew buffer, the filler)
routing     fail           2 of 23: 1,062 nets open, and about 530 corner spacing and
                           end-of-line markers on M1 to M6
lvs         fail           5 of 7: the same open nets
parasitics  fail           0 of 3: the same nets have partial parasitics
drc         fail           3 of 8: 147 markers in M1.A.1, M2.S.6, M3.S.6, M4.S.2, M5.S.2
equiv       fail           4 of 6: the renamed registers are not paired
rtl         fail           5 of 6: 1,465 of 14,612 registers differ, the same cause
gatesim     fail           23 of 24: ``+test=bist`` on the final netlist reads ``BIST_MODE``
                           back as 0 after writing 1; the synthesized netlist passes
goals       fail           11 of 12: 3,787 nets routed again, against 3,500
=========== ============== ================================================================

The open nets are wired nets to which the import added a pin, mostly the
read registers' outputs that now also feed a compare gate: they kept their
old wires, which do not reach the new pin. The release step looked only at
wires crossing new cells. The renamed registers keep their release names,
and with ten wrappers holding equal data registers, equiv and rtl cannot pair
them by function. Both are fixed in the scripts after this run (commit
``eb7a33f``): every wired net whose pins the import changes is routed again
(1,635 nets in a dry run of the import), and the 1,289 renamed registers take
the patched RTL's names in the layout and the chain description. The frozen
table now names only removed cells and new clock sinks. The spacing markers
and the ``BIST_MODE`` read-back on the final netlist are not yet explained.
These fixes ran in the second run below.

Second run: causes found and fixed
==================================

Run ``eco_bist_backgrounds_2`` ran the ECO again in the same clone, on 8
threads, after the fixes of commit ``eb7a33f`` and the ones below. The cause
of each failure of the first run's sign-off was found first.

``BIST_MODE`` read back wrong on the final netlist
--------------------------------------------------

The TAP's ``control_shift`` now captures ``zero_only`` under ``BIST_MODE``
instead of ``bist_start``. The plan compared ``control_shift``'s input
function with random patterns only, and that difference shows in one state of
the TAP's four state bits, one of its sixteen instructions and half of the
values of two registers, about one pattern in 512. None of its 384 patterns
hit it, so the layout kept the release's capture: ``BIST_MODE`` captured
``bist_start``, and a data scan that updates straight after its capture wrote
``bist_start`` into ``zero_only``, which turned a later default run into a
zero-only one (2,584 cycles where 17,998 were due).

``flow/eco_plan.py`` now counts an endpoint whose cone reaches an added or
removed register as changed by structure (111 endpoints, ``control_shift``
among them) and compares every other endpoint that the patterns do not tell
apart exactly: both netlists' logic goes into one BLIF with register states,
ports and macro outputs as shared inputs and one XOR output for each endpoint
pair, and ABC's SAT sweep (``fraig``) proves an output constant 0 or leaves it
standing. An endpoint counts as unchanged only where it is proved so: 15,995
were, and in one draw of the patterns the TAP's output register, whose
``BIST_MODE`` branch the patterns also missed, was caught by the sweep alone.
The plan now finds 112 changed endpoints. ``signoff run --only gatesim`` on
the imported netlist of this plan (a working run, not a record) passed 24 of
24 items, ``+test=bist`` on both netlists included.

Spacing markers where new routes met held wiring
------------------------------------------------

The marker ``M2.S.6`` at (157.09, 63.31) lies between a new route's M2 and a
4 x 18 nm patch of the held net ``_042517_`` (``RECT ( 14 -9 32 9 )`` beside
its via). The router writes such patches, for minimum area and spacing, as
``RECT`` items of a net's wiring, and they are not among the shapes that a
wire's paths give: the held wiring of the first run lacked all 175,956 of
them, so the router saw free space there. ``flow/eco_hold.py`` now reads each
held net's patches from the DEF (179,619 in this run, 706 of them after a
``TAPER`` keyword, which the first version of the reader stopped on).

The ``M1.A.1`` markers lay in decap filler at places where the import removed
cells: the V1 landing pads of nets that had lost a load there kept their
wires, and without the removed cell's M1 pin the pad alone is under the
minimum area. Those nets are now routed again with the others whose pins
changed.

Nets routed again
-----------------

The first run's goal of 3,500 nets routed again came from a plan that counted
the new nets and those crossing new cells, and not the nets whose pins the
change itself alters. Its figure is the count of nets whose wiring differs
between the start and the final layout, new and removed nets included. For
this change the import alone touches about 3,600 nets before any routing
choice: 1,332 new nets, 551 nets of removed gates, and 1,716 wired nets whose
pins change, 1,462 of which gain a pin (mostly the macros' read data and the
wrappers' data registers, which now feed the compare gates beside each macro).
Two changes reduce the rest:

- The plan stops a new cone at a net whose function equals, by signature and
  by the same SAT sweep, a net that the routed layout has under its name: 108
  of 129 candidates were proved, and the import brings 1,304 cells instead of
  1,433.
- ``flow/eco_release.py`` takes the wires off only what the new cells need:
  nets with M1 inside a new cell's outline (84, where 0.1 um around it gave
  1,164), and, for a new pin with no M2 track free over it and 50 nm beyond
  with its neighbouring tracks free too, the nets on the track with the fewest
  (466 nets for 431 of 4,565 pins). The first run's rule (any M1 or M2 within
  0.1 um of a new cell) took 2,186 nets.

A variant that also reused nets of the layout's own netlist (1,249 cells) and
asked only the pin's own track to be free (52 nets) was routed once
(``eco_route_own_track``) and stopped: 7,481, 1,317, 956, 240, 144, 121, 104,
101, 94 violations in nine passes, 70 of the last 94 being M2 shorts between
held wires and new routes at new pins, which the router cannot move.

Second run: the flow
====================

Run ``eco_bist_backgrounds_2`` (commits ``0faa7b4`` to ``28ee995``, 8
threads, beside the release pass below and other jobs):

- ``eco-import``: 112 endpoints changed, 24 flops added, 14 removed, 1,289
  registers renamed to the patched RTL's names, 1,304 cells imported, 537
  swept, 108 layout nets reused; +186.7 um2 and -62.6 um2 of cells, net
  +124.1 um2 against the budget of 145 um2.
- ``eco-place``: 1,328 cells legalized with 108,615 locked, utilization
  54.92%; 84 nets with M1 inside a new cell, 466 nets moved off 431 of 4,565
  new pins, 1,558 nets whose pins changed, 1,332 new nets: 3,436 nets to
  route.
- ``eco-route`` and ``eco-merge``: 179,619 patches held with 106,336 nets; the
  first route, capped at 16 passes, went 8,239, 995, 637, 61, 39, 36, 36, 22
  and stayed at 22, all beside held wiring (a first try without rounds,
  ``eco_route_track_neighbours``, was stopped at 36). The second round took
  the wires off the 31 nets of those markers, held everything else (190,456
  patches) and went 172, 14, 3, 0.
- ``eco-slew``: the first pass of this stage repaired slew only, and the
  flavor swaps after it left -66.68 ps of setup at SS (from -171.38 ps before
  any repair) on a path from ``u_fill_engine.arrived`` through the reused net
  ``_110689_`` (an ``INVx1`` driving four loads at 150 ps of slew) and nine
  new cells into ``bist_active``. The stage now also runs ``repair_timing
  -setup`` by sizing and buffering on the extracted wiring before its nets are
  routed again: 26 pins over their slew limit and -171.44 ps before, -13.03 ps
  estimated after, 29 cells sized up, 28 cells changed, 63 nets on their pins
  and 165 nets crossing them: 234 nets routed again. Its first route stopped
  at 4 violations beside held wiring, so the slew round now routes in rounds
  as well.

Release pass from a fresh clone, stopped after release 1.1
==========================================================

Run ``release_1_2_base``: a fresh clone of main at ``8fee817`` with an empty
build folder ran ``make signoff SIGNOFF_FLAGS=--release`` on 8 threads from
11:16. It was brought forward to ``0faa7b4`` during the base sign-off (the
commits between change only the ECO's scripts, which no base stage reads),
and it was stopped after the base sign-off, before the ECO stages, since the
ECO's scripts were still changing.

================= ============ ==================================================
stage             elapsed      result
================= ============ ==================================================
to global route   36 min       as release 1.1
detailed route    95 min       32,749, 3,851, 2,421, 59, 5, 5, 0 violations, as
                               release 1.1; peak 38.6 GiB
post-route        4 min        the same repair: hold at FF +3.06 ps, setup at SS
                               +7.39 ps
finish and checks 31 min       layout report, views read back at 3 corners,
                               shift-exception proof, scan shift over 1,068
                               cycles, four-state, BIST fault campaign: pass
``signoff run``   59 min       SIGNOFF PASS under ``--release`` for
                               ``glenboro_tex``, 30 passed, 4 not applicable
================= ============ ==================================================

``strmcmp`` found no difference between this clone's GDS and release 1.1's:
``make finish`` in a fresh clone still builds release 1.1 object for object.
The detailed route and the sign-off ran beside the ECO's own runs, which is
why they took longer than in ``release_1_1`` (87 and 44 min).

Second run: end of the flow and working sign-off runs
=====================================================

With the rounds in the slew stage as well, the slew round's 234 nets went
1,586, 156, 89, 15, 15, 4 and stayed at 4; a second round routed the 2 nets
of those markers again (0 violations). ``flow/eco_timing.tcl`` then found
-4.74 ps of setup at SS and made 2 flavor swaps (+6.42 ps), hold at FF
+3.17 ps, no pin over its slew limit; the release's hold repair changed
nothing. Finish wrote the GDS.

The full sign-off of this layout was not run. Six working runs of the
sign-off on it, each with ``--only`` and an ``--out`` of its own, gave:

================== ======== ========================================================
checks             result   figures and cause
================== ======== ========================================================
slack              pass     90 of 90 items; setup +6.42 ps at SS, hold +3.17 ps at FF
                            over every mode
design             pass     14 of 14 items
frozen             fail     9 of 11: ports, pins, pin order, outline and M8, M9, V7,
                            V8 unchanged; placement fails on 3 start cells that the
                            slew round sized and its legalizer moved; clock_tree
                            fails on the 1,289 renamed registers, seen as added sinks
                            under their new names
goals              fail     nets routed again 4,154 (bound 3,500); cells added 2,623
                            and removed 1,840, each with the 1,289 renamed registers
                            (bounds 1,500 and 600); cells moved 3 (bound 0)
lvs                fail     6 of 7: no open net; 7 shorts, three of them into new
                            flops, where held M2 over a new cell stayed because it
                            blocked no pin
routing            fail     3 of 8: corner spacing 179 on M2, 574 on M3, 2 on M4; 10
                            M2 shorts and 4 shorts; at the pair checked both nets'
                            wiring is the ECO's new routing, reported clean by the
                            scratch router; cause not yet found
equiv              pass     all items but the stale pending row: the renamed
                            registers pair with the patched netlist's
gatesim            pass     all 24 items but the stale pending row, ``+test=bist``
                            on the final netlist included
================== ======== ========================================================

Renaming the registers, which lets equiv pair the wrappers' equal data
registers, makes the frozen figures count each of them as one cell removed and
one added, so the renaming and the bounds on added and removed cells cannot
both stand as they are; which way to go is open. The pin-based release of M2
does not cover a new cell's own M2: the first run's rule, which released all
M1 and M2 within 0.1 um of a new cell, had no such short.
