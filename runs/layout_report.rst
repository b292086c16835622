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

It was run on two clock tree databases of ``runs/cts.rst``, each with the
tree built, repaired and legalized but not routed: run B (the macro clock
pins on a tree net) and run D (a clock buffer for each macro, the step the
flow keeps), for example::

   B=build/cts3/results/asap7/glenboro_tex/base
   FLOW_VARS=$B/vars.tcl CHECK_ODB=$B/4_cts.odb SCAN_CHAINS=$B/scan_chains.json \
   REPORT=build/layout_report/cts3/layout_report.txt \
   openroad -no_init -no_splash -exit -threads 2 scripts/layout_report.tcl

Each run took about a minute and passed. The same command on the stitched
placement of ``runs/scan_chains.rst`` (``3_place.odb``) passed too, with
51.36% utilization and no hold buffers.

Figures
-------

============================ ===================== ===================== ==========================
figure                       run B                 run D                 bar
============================ ===================== ===================== ==========================
die                          231.714 x 165.510 um  231.714 x 165.510 um  ratio 1.4, within 0.002
utilization                  53.93%                53.52%                53%, within 2 points
cells (no taps, fill, decap) 108,094               106,045
SLVT cells                   7,829 (7.24%)         7,795 (7.35%)         at most 28%
hold buffers                 6,135, 447.2 um2      4,129, 301.0 um2
hold buffer share            2.97%                 2.02%                 under 8% of the cell area
scan chain lengths           828 to 829 (0.12%)    828 to 829 (0.12%)    within 2%
lockup latches               2, both in chain 0    2, both in chain 0    one at each change of clock
pin order                    as planned            as planned
============================ ===================== ===================== ==========================

Utilization counts the standard cells with taps and without fill or decap,
plus the macros (4,721.7 um2), over the core of 36,653.6 um2, as the
specification's Floorplan section defines it. The tolerances on the ratio and
the utilization are those of the project's floorplan check. The clock tree
and hold repair raised the utilization from 51.36% at placement to 53.52%
in run D.

Hold buffers are the instances that ``repair_timing`` inserts for hold,
which it names ``hold<N>``. The report counts the buffer instances of that
name whatever their master. All of them are ``BUFx2_ASAP7_75t_R``, and their
number equals the one in each run's log::

   [INFO RSZ-0032] Inserted 6135 hold buffers.     (run B)
   [INFO RSZ-0032] Inserted 4129 hold buffers.     (run D)

On run B's global-route database the report counts 6,447, which are the
6,135 of the tree step and the 312 that global routing added.

Clock arrivals
--------------

The arrival of the rising edge at each clock pin is read from OpenSTA's
arrival paths (``path_iterator``) for each clock and corner, midway between
the early and the late arrival, which takes out the constraints' 5% derates.
The skew is the spread of these arrivals. Registers, clock gates and macro
clock pins are counted apart. The specification sets no bar on skew or
insertion delay, so these figures are measured only. Run D, in ps:

========= ========= ====== ====== ====== ====== ======
clock     pins      corner min    max    mean   skew
========= ========= ====== ====== ====== ====== ======
clk       13,187    slow   315.3  367.4  351.3  52.1
clk       13,187    fast   190.7  227.5  215.7  36.8
cfg_clk   90        slow   77.1   78.7   77.9   1.6
cfg_clk   90        fast   43.5   44.9   44.2   1.4
tap_tck   63        slow   134.6  152.4  135.8  17.8
tap_tck   63        fast   78.0   89.9   78.9   11.9
clk gates 165       slow   225.4  270.9  252.4  45.5
clk gates 165       fast   143.3  169.8  157.3  26.6
========= ========= ====== ====== ====== ====== ======

The macro clock pins arrive 35 to 52 ps before the register mean at the
slow corner and 19 to 30 ps before it at the fast corner, except
``u_luma_banks.u_luma_bank_1`` at 8.8 and 5.0 ps before it.

In run B the ``clk`` registers spread from 315.3 to 433.8 ps (118.5 ps) at
the slow corner and the queue macros arrived 92 to 94 ps after the register
mean, because the queue memories' four clock pins loaded the tap net of
some registers (``runs/cts.rst``, run B)::

   clk      slow   u_pixel_queue.u_queue_ram_0.u_macro/rclk         447.8    +93.5
   clk      slow   u_luma_banks.u_luma_bank_3.u_macro/clk           320.5    -33.8

The register mean of ``clk`` at the slow corner in run D, 351.3 ps, equals
the mean that ``runs/cts.rst`` gives for that run. ``report_clock_latency``
gives 177.8 to 473.9 ps for ``clk`` in run B, because it takes the early
fast arrival and the late slow arrival and counts the macros.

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
database of run B is read (``DAMAGE``), so the damage stays in memory. Every case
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
