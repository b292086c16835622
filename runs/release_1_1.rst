Release 1.1 pass
================

Run ``release_1_1``. One fresh clone of main ran the whole flow and the
sign-off with the release bars on 8 threads, and the sign-off's verdict was
SIGNOFF PASS.

The clone was made at commit ``d8a6bd6`` and ran ``make route``. Before
``make signoff SIGNOFF_FLAGS=--release`` continued from there, it was brought
forward to ``37e6d72``, the release commit. The commits between them change
the macro models, the testbench and its fault campaign, the hand-off SDC
writer and its read-back, the coverage exclusions, the fault rows and
documents, and no input of a stage up to detailed routing: ``make signoff``
printed ``inputs unchanged`` for synthesis to routing, and ran the repair,
finish, the views and every check anew. The clone started at 23:46 and the
sign-off ended at 03:10, 3 h 23 min in all.

Stages
------

================= ============ ==================================================
stage             elapsed      result
================= ============ ==================================================
to global route   32 min       105,159 cells, 16 chains of 907 to 908 flops,
                               2 lockups, no overflow
detailed route    87 min 22 s  0 violations after 7 iterations (32,749, 3,851,
                               2,421, 59, 5, 5, 0), peak 38.6 GiB
post-route        4 min        14 flavor swaps, no net routed again
finish and checks 35 min       fill, GDS, views, the project's own checks
``signoff run``   44 min       SIGNOFF PASS under ``--release``
================= ============ ==================================================

The layout is that of release 1.0. Detailed routing gave the same counts in
each iteration, the post-route repair made the same 14 swaps (hold at FF
from -0.02 to +3.06 ps, setup at SS 7.39 ps unchanged), ``strmcmp`` found
no difference between the two GDS files, and the layout report differs only
in the clone's path.

Own checks on the final layout
------------------------------

``make signoff`` printed ``signoff: 7 passed, 0 failed``.

- ``make check-final`` (layout report): PASS, equal to release 1.0's
  (utilization 54.61%, SLVT 10.21%, hold buffers 2.05%, chains 907 and 908).
- ``make views-readback``: 16, 12 and 12 items passed at SS, TT and FF. The
  four mode SDCs are now written by ``make views-sdc`` and read as plain SDC
  with 4 reference pins in the netlist. Boundary slack is at least 77.3 ps
  for setup (``req_ready`` at SS) and 21.0 ps for hold (register port inputs
  at FF), as in release 1.0.
- ``make check-shift-exceptions``: PASS, 2 exceptions proved.
- ``make scan-sim-final``: PASS, 16 chains over 1,068 shift cycles.
- ``make four-state``: PASS, 7 control outputs known from 22.9 ns.
- ``make bist-faults``: BENCH PASS, 54 faulty and 54 passing BIST runs.

``make picture`` in the same clone afterwards wrote a file equal byte for
byte to ``doc/layout.png``.

Sign-off
--------

``signoff run --release`` on the final layout (TT and the corners of each
mode, 8 threads, 44 min)::

   SIGNOFF PASS glenboro_tex: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

=============== ======== =======================================================================
check           result   figures
=============== ======== =======================================================================
design, bench   pass     14 and 17 items; workload 93%, latency 23 cycles, BIST 2,582 cycles
coverage        pass     100% of 1,582 lines and 587 branches, two exclusions (none for the BIST)
mutants         pass     30 of 30 and 20 of 20
gatesim         pass     24 of 24, every run on the synthesized and routed netlists from four
                         starts, ``+test=bist`` with its eleven faulty runs among them
equiv           pass     14,579 registers, 159 outputs and 884 macro inputs proved
rtl             pass     every register and macro input matches the RTL
lvs             pass     0 shorts, 0 of 109,001 nets open
drc             pass     0 markers in the judged rules, 82 of 408 windows (run ``drc_seeds``
                         adds thirteen draws on the same layout)
routing         pass     0 router violations
slack           pass     90 of 90: setup +7.4 ps at SS, hold +3.06 ps at FF, +6.6 ps at TT,
                         +12.4 ps at SS, in all four modes
electrical      pass     no pin over its slew or capacitance limit at SS, TT and FF
ir              pass     1.23% on VDD, 1.12% on VSS (limit 2.4%)
power           pass     67.82 mW at TT on the workload, of which the macros 20.24 mW
sdc, clocks     pass     constrained and exceptions too, 23 exceptions with reasons
faults          pass     16 of 16 damaged inputs caught, ``bist_highest_macro`` and
                         ``views_sdc_source`` among them
record          pass     20 of 20 figures within the record's bounds
others          pass     lock, size, placement, structure, grid, crossings, parasitics,
                         corners, macros, goals
frozen, rebuilt n/a
levels, antenna n/a
=============== ======== =======================================================================

Every recorded figure equals ``runs/signoff.csv`` to its last digit, so the
record was not written again.

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, from the sign-off's
slack check (``scripts/slack_table.py`` on its report). The scan-mode
timing of shift mode runs at its own 10 ns clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - func
     - SS
     - setup
     - +7.4
     - ``u_chroma_filter.ycbcr_profile[0]$_DFFE_PP_/QN``
     - ``u_conversion_lanes.lanes[0].u_convert_lane.coefficient[26]$_DFF_P_/D``
   * - func
     - SS
     - hold
     - +12.4
     - ``u_fill_engine.lookup_base[2]$_DFFE_PP_/QN``
     - ``descriptors[839]$_DFF_P_/SI``
   * - func
     - FF
     - setup
     - +192.6
     - ``axi_rvalid``
     - ``u_fill_engine.room$_SDFF_PN0_/D``
   * - func
     - FF
     - hold
     - +3.1
     - ``request_data[47]$_DFFE_PP_/QN``
     - ``descriptors[891]$_DFF_P_/SI``
   * - shift
     - SS
     - setup
     - +705.1
     - ``status_cycles[8]$_DFFE_PP_/QN``
     - ``u_jtag_tap.data_shift[16]$_DFFE_PN0P_/D``
   * - shift
     - SS
     - hold
     - +12.4
     - ``u_fill_engine.lookup_base[2]$_DFFE_PP_/QN``
     - ``descriptors[839]$_DFF_P_/SI``
   * - shift
     - FF
     - setup
     - +796.7
     - ``status_cycles[8]$_DFFE_PP_/QN``
     - ``u_jtag_tap.data_shift[16]$_DFFE_PN0P_/D``
   * - shift
     - FF
     - hold
     - +3.1
     - ``request_data[47]$_DFFE_PP_/QN``
     - ``descriptors[891]$_DFF_P_/SI``
   * - capture
     - SS
     - setup
     - +7.4
     - ``u_chroma_filter.ycbcr_profile[0]$_DFFE_PP_/QN``
     - ``u_conversion_lanes.lanes[0].u_convert_lane.coefficient[26]$_DFF_P_/D``
   * - capture
     - SS
     - hold
     - +12.4
     - ``u_fill_engine.lookup_base[2]$_DFFE_PP_/QN``
     - ``descriptors[839]$_DFF_P_/SI``
   * - capture
     - FF
     - setup
     - +192.6
     - ``axi_rvalid``
     - ``u_fill_engine.room$_SDFF_PN0_/D``
   * - capture
     - FF
     - hold
     - +3.1
     - ``request_data[47]$_DFFE_PP_/QN``
     - ``descriptors[891]$_DFF_P_/SI``
   * - bist
     - SS
     - setup
     - +7.4
     - ``u_chroma_filter.ycbcr_profile[0]$_DFFE_PP_/QN``
     - ``u_conversion_lanes.lanes[0].u_convert_lane.coefficient[26]$_DFF_P_/D``
   * - bist
     - SS
     - hold
     - +12.4
     - ``u_fill_engine.lookup_base[2]$_DFFE_PP_/QN``
     - ``descriptors[839]$_DFF_P_/SI``
   * - bist
     - FF
     - setup
     - +192.6
     - ``axi_rvalid``
     - ``u_fill_engine.room$_SDFF_PN0_/D``
   * - bist
     - FF
     - hold
     - +3.1
     - ``request_data[47]$_DFFE_PP_/QN``
     - ``descriptors[891]$_DFF_P_/SI``


The command's notes, kept as they were printed: the DRC deck ran on 82 of the
die's 408 windows and does not judge 49,856 markers in 17 rules that stock
blocks break too; the SRAM models are black boxes taken as their LEF pins;
paths that touch the macros are timed with their typical views only; the RTL
comparison holds with ``scan_en`` at 0, and 1,392 of 44,937 compare points
rest on 20,000 random cycles rather than a proof; 21 mutants were set aside
by rule without proof and redrawn.
