Layout report on the clock tree database
========================================

``scripts/layout_report.tcl`` measures the layout figures that sign-off
does not give: the die ratio and utilization over the core, the SLVT share
of the cells, the area of the hold buffers, the clock arrivals of each clock
at each corner, the scan chains as they stand in the database, and the pin
order as placed. It reads a database, the flow's settings, the constraints
written beside the database and the chain description, loads the slow and
fast libraries as two corners, and ends with ``layout_report: PASS`` or
``layout_report: FAIL`` and the failed items, with exit status 1 on a
failure, a missing input or a figure that could not be measured. A SPEF can
be given for each corner (``SLOW_SPEF``, ``FAST_SPEF``). Without one the
parasitics are estimated from placement, with the clock nets on M5 as in
the flow's clock tree step, and the report says so.

The run below used the clock tree database of a build made from the
committed settings (tree built, repaired and legalized, not routed)::

   B=build/cts1/results/asap7/glenboro_tex/base
   FLOW_VARS=$B/vars.tcl CHECK_ODB=$B/4_cts.odb SCAN_CHAINS=$B/scan_chains.json \
   REPORT=build/layout_report/cts/layout_report.txt \
   openroad -no_init -no_splash -exit -threads 2 scripts/layout_report.tcl

It passed in about a minute. The same command on the stitched placement of
``runs/scan_chains.rst`` (``3_place.odb``) passed too, with 51.36%
utilization and no hold buffers.

Figures
-------

============================ ======================= ==========================================
figure                       clock tree database     bar
============================ ======================= ==========================================
die                          231.714 x 165.510 um    ratio 1.4, within 0.002
utilization                  53.93%                  53%, within 2 points
cells (no taps, fill, decap) 108,094
SLVT cells                   7,829 (7.24%)           at most 28%
hold buffers                 6,135, 447.2 um2        under 8% of the cell area
hold buffer share            2.97% of 15,045.1 um2
scan chain lengths           828 to 829 (0.12%)      within 2%
lockup latches               2, both in chain 0      one at each change of clock
pin order                    as planned
============================ ======================= ==========================================

Utilization counts the standard cells with taps and without fill or decap,
plus the macros (4,721.7 um2), over the core of 36,653.6 um2, as the
specification's Floorplan section defines it. The tolerances on the ratio and
the utilization are those of the project's floorplan check. The clock tree
and hold repair raised the utilization from 51.36% at placement to 53.93%.

Hold buffers are the instances that ``repair_timing`` inserts for hold,
which it names ``hold<N>``. The report counts the buffer instances of that
name whatever their master. All 6,135 are ``BUFx2_ASAP7_75t_R``, the same
number as the tree step's log gives::

   [INFO RSZ-0032] Inserted 6135 hold buffers.

Clock arrivals
--------------

The arrival of the rising edge at each clock pin is read from OpenSTA's
arrival paths (``path_iterator``) for each clock and corner, midway between
the early and the late arrival, which takes out the constraints' 5% derates.
The skew is the spread of these arrivals. Registers, clock gates and macro
clock pins are counted apart. The specification sets no bar on skew or
insertion delay, so these figures are measured only. In ps:

========= ========= ====== ====== ====== ====== ======
clock     pins      corner min    max    mean   skew
========= ========= ====== ====== ====== ====== ======
clk       13,187    slow   315.3  433.8  354.3  118.5
clk       13,187    fast   190.7  275.3  217.2  84.6
cfg_clk   90        slow   77.1   78.7   77.9   1.6
cfg_clk   90        fast   43.5   44.9   44.2   1.4
tap_tck   63        slow   134.6  152.4  135.8  17.8
tap_tck   63        fast   78.0   89.9   78.9   11.9
clk gates 165       slow   225.4  270.9  252.4  45.5
clk gates 165       fast   143.3  169.8  157.3  26.6
========= ========= ====== ====== ====== ====== ======

The register mean of ``clk`` at the slow corner, 354.3 ps, is close to the
349.3 ps that the tree step printed before its repair. ``report_clock_latency``
gives 177.8 to 473.9 ps for ``clk``, because it takes the early fast
arrival and the late slow arrival and counts the macros.

The luma and chroma macros are clocked between 34 ps before and 0.1 ps after
the register mean at the slow corner. The two queue macros are clocked
92 to 94 ps after it (105 to 107 ps at the fast corner), although the tree
step's tap report gives 290 ps for the buffer that drives them::

   clk      slow   u_pixel_queue.u_queue_ram_0.u_macro/rclk         447.8    +93.5
   clk      slow   u_chroma_banks.u_chroma_bank_3.u_macro/clk       354.4     +0.1
   clk      slow   u_luma_banks.u_luma_bank_3.u_macro/clk           320.5    -33.8

The plan takes the macro clocks about 50 ps before the registers, so this
is left for the clock tree step. Its cause was not examined here.

Scan chains
-----------

Each chain is traced in the database from ``scan_out[i]`` back to
``scan_in[i]`` through buffers, inverters, scan flops (SI to QN) and lockup
latches (D to Q), so the hold buffers that repair put on the links are
passed. The clock of each flop is the clock whose arrival reaches its clock
pin. The report holds each chain to the 2% length limit, requires a
``DLLx1`` clocked by the launching flop at each change of clock and none
elsewhere, lets no chain hold a synchronizer's first stage, and compares the
flops, lockups and inversion with the chain description. The traced chains
equal the description of ``runs/scan_chains.rst``.

Damaged inputs
--------------

Each case under ``tests/cases/layout_report_*.tcl`` is sourced after the
database is read (``DAMAGE``), so the damage stays in memory. Every case
failed with exit status 1 and the lines below, and no other item failed
unless the table says so.

=================================== ==========================================================================================================================
case                                failure
=================================== ==========================================================================================================================
``layout_report_slvt_share``        ``FAIL slvt_share: SLVT 36032 of 108094 cells without taps, fill or decap, 33.33% (the specification's limit 28%)``
``layout_report_hold_area``         ``FAIL hold_buffer_area: hold buffers (repair_timing's instances hold<N>) 11778, 1255.1 um2, 8.20% of the cell area (the specification's limit under 8%)``
``layout_report_lockup``            ``FAIL scan_lockups: chain 0 passes from clk to cfg_clk at u_register_port.state\[0\]$_DFF_P_ without a lockup latch``
                                    ``FAIL scan_description: chain 0 has 1 lockups, the description 2``
``layout_report_chain_length``      ``FAIL scan_description: chain 5 as traced differs from the description (809 flops traced, 829 described)``
                                    ``FAIL scan_lengths: 16 chains of 809 to 829 flops, 2.47% apart (the specification's limit 2%)``
``layout_report_synchronizer_end``  ``FAIL scan_synchronizers: chain 3 holds the synchronizer first stage u_memory_bist.u_start_sync.stage\[0\]$_DFF_P_``
                                    ``FAIL scan_description: chain 3 as traced differs from the description (830 flops traced, 829 described)``
                                    ``FAIL scan_description: chain 3 shifts upright, against the description``
``layout_report_pin_move``          ``FAIL pin_order: north edge holds res_valid where the plan has req_valid (1. pin)``
``layout_report_die_ratio``         ``FAIL die_ratio: die 241.714 x 165.510 um, ratio 1.4604 (the specification's 1.4, within 0.002)``
``layout_report_utilization``       ``FAIL utilization: cells 13068.5 um2 with taps, macros 4721.7 um2, core 36653.6 um2, utilization 48.54% (the specification's 53%, within 2 points)``
``layout_report_tap_clock``         ``FAIL clocks: 63 clock pins of registers, gates or macros have no clock arrival``
                                    ``FAIL clocks: tap_tck reaches no register at the slow corner``
                                    ``FAIL clocks: tap_tck reaches no register at the fast corner``
=================================== ==========================================================================================================================

The hold area case renames the 5,643 ordinary buffers to hold names and
upsizes 3,580 hold buffers to ``BUFx6f``, so its utilization rises to
54.64% and still passes. A missing input fails before any figure::

   layout_report: FAIL inputs (SCAN_CHAINS is not given)
   FAIL inputs: a SPEF is given for one corner only

Not checked
-----------

The SPEF path has not run, since no extracted parasitics exist yet, and no
routed database was measured. All clock figures above rest on placement
estimates and on the macros' typical-only views, so they are estimates. The
synchronizer rule finds first stages by the wrappers' register names
(``stage[0]`` of ``synchronizer``, ``first_stage`` of
``reset_synchronizer``). The case that stops the TAP clock is the only one
for the clock figures, which have no bar of their own.
