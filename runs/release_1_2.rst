Release 1.2 run
===============

Run ``release_1_2``. The RTL with the BIST's data backgrounds and the mends
of four defects at the ports was taken through the whole flow and the
sign-off with ``--record`` on this machine, in a build folder that began
empty. Its first sign-off failed one check, ``faults``; a second one, on the
same layout after the fault row's patch was rewritten, passed every check.

How it was run
--------------

The build began with a run to global route of the RTL with the backgrounds
alone (commit ``3def6b1``, run ``backgrounds_grt``). Its cells took 55.06% of
the core at global route, over the bound of 55.0%, and the placed database
failed ``make check-floorplan`` (55.03% projected). The mends then took two
pipeline registers out of the resident path, so the RTL of commit ``bd0ec2a``
took 54.60% at global route (run ``mends_grt``) and 54.61% projected at
placement.

=============================== ============ =============================================
stage                           elapsed      result
=============================== ============ =============================================
synthesis to global route       45 min       6 threads; 109,315 cells at global route, no
                                             overflow; setup -65.5 ps before the flow's
                                             repair and +20.0 ps after
detailed route                  1 h 55 min   8 threads; 0 violations after 7 iterations
                                             (31,774, 3,882, 2,583, 65, 15, 15, 0), peak
                                             39.0 GiB
post-route repair               8 min        1 hold swap, 1 slew swap, no net routed again
finish, views                   34 min       fill, GDS, the hand-off views
own checks and ``signoff run``  65 min       side by side, 4 and 8 threads
=============================== ============ =============================================

Synthesis to routing ran once, on 6 threads to global route and 8 for
detailed routing, and ``make`` printed ``inputs unchanged`` for them when
the later stages ran. Only ``flow/eco.tcl`` changed after routing.

Slew at FF
----------

The first post-route repair left 11 pins over the 320 ps slew limit at FF,
and ``signoff run --only electrical,slack`` on that layout failed
``slew/MODE/FF`` in all four modes::

   fail slew/func/FF: 11 pins over; worst _109086_/A 0.3223 ns (at most 0.32),
   _109064_/A1 0.3223 ns (at most 0.32)

All 11 are data inputs of ``u_chroma_bank_2``'s BIST muxes on ``net28854``,
driven by ``place28856``, a ``BUFx10_ASAP7_75t_L`` with 102 loads that
placement put between the bank's ``bist_select`` register and the muxes.
The repair's own count read the same 11 before and after its hold swaps,
and it had no step for them. It now gives the driver of each such pin the
next faster flavor under the checks of its hold swaps (same outline and
pin shapes, setup kept, hold above the smaller of its value and 3 ps)::

   eco: place28856 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL for the slew at
   _109086_/A, setup 254.48 to 268.15, hold 111.66 to 107.54
   eco: slew repaired pins over their slew limit 0

The worst setup slack at SS (9.67 ps) and hold slack at FF (3.19 ps) did
not move, and no wire changed.

Own checks on the final layout
------------------------------

They ran beside ``signoff run`` (``own: 6 passed, 0 failed``). ``make
check-final`` writes the views again, so its layout report ran as ``make
layout-report`` on the views just written.

- Layout report: PASS. Utilization 54.60%, SLVT 9.46% of 109,315 cells,
  hold buffers 1.94% of the cell area (4,122), 16 chains of 894 and 895
  flops (0.11% apart) with 2 lockups, ``clk`` registers 297.6 to 341.7 ps
  at SS and every macro 26.3 to 55.5 ps ahead of their mean.
- ``make views-readback``: 16, 12 and 12 items passed at SS, TT and FF;
  boundary slack at least 99.5 ps for setup (the AXI read-data inputs at
  SS) and 19.6 ps for hold (the register port inputs at FF).
- ``make check-shift-exceptions``: PASS, 2 exceptions proved.
- ``make scan-sim-final``: PASS, 16 chains over 1,055 shift cycles.
- ``make four-state``: PASS, 7 control outputs known from 22.9 ns.
- ``make bist-faults``: BENCH PASS in each of 4 parts, 626 faulty runs,
  each followed by a passing run.

Sign-off
--------

First sign-off
~~~~~~~~~~~~~~

``signoff run --record`` on the final layout (TT and the corners of each
mode, 8 threads, 65 min beside the own checks)::

   SIGNOFF FAIL glenboro_tex (not signed off): 28 passed; failed: faults;
   not applicable: frozen, antenna, rebuilt, levels, record

=============== ======== =======================================================================
check           result   figures
=============== ======== =======================================================================
design, bench   pass     14 and 17 items; workload 93%, resident latency 24 cycles (the
                         four-cycle plan), BIST 17,998 cycles; the runs took 51 s in all on
                         the loaded machine
coverage        pass     100% of 1,625 lines and 606 branches, two reasoned exclusions
mutants         pass     30 of 30 and 20 of 20
gatesim         pass     24 of 24, every run on the synthesized and routed netlists from four
                         starts, ``+test=bist`` with its full runs among them
equiv           pass     14,378 registers, 159 outputs and 884 macro inputs proved
rtl             pass     every register and macro input matches the RTL
crossings       pass     17 items, the Gray-coded run state among them
lvs             pass     0 shorts, 0 of 109,162 nets open
drc             pass     0 markers in the judged rules, 82 of 408 windows
routing         pass     0 opens, 0 shorts, 0 violations, nothing above M7
slack           pass     90 of 90; setup +9.67 ps at SS, hold +3.19 ps at FF
electrical      pass     25 of 25 (it failed slew/MODE/FF on the first repair's layout)
ir              pass     1.40% on VDD and 1.31% on VSS
power           pass     66.98 mW at TT on the workload
faults          fail     17 of 18: the patch of ``bist_highest_macro`` no longer applied
=============== ======== =======================================================================

The patch of ``bist_highest_macro`` was written for release 1.1's BIST
engine, whose macro priority moved when the backgrounds were taken into the
RTL. It was rewritten for the present file (commit ``67e1305``).

Second sign-off
~~~~~~~~~~~~~~~

The same build folder and layout; no file that the flow reads changed.
``signoff run --only faults`` at commit ``73717c3`` first (8 threads,
1,139 s)::

   FAIL  faults       18 of 19 items passed, 1139 s
           fail pending/*: nothing fails under the pending row glenboro_tex:faults: remove the row

Every planted fault was caught, ``bist_highest_macro`` among them; the one
failing item asked for the pending row to be removed. With the row removed
(commit ``8c6c104``), ``signoff run --record`` on the whole design (8 threads, 64 min, beside a
fresh clone's synthesis to global route on 6 threads)::

   PASS  faults       18 of 18 items passed, 1125 s
   SIGNOFF PASS glenboro_tex: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

Its 18 recorded figures equal those of the first sign-off, so
``runs/signoff.csv`` did not change (setup 9.669 ps, hold 3.188 ps, power
66.984 mW, 105,110 synthesized cells, 119,150 timed endpoints).

The release pass from a fresh clone under the release bars is run
``release_1_2_clone``, and further DRC window draws on this layout are run
``drc_seeds_1_2``; each is recorded on its own.
