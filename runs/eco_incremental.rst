Post-route repair, incremental routing
======================================

``flow/eco.tcl`` repairs the routed database of ``runs/flow_first.rst``
(``5_3_fillcell.odb``) against the flow's constraints (``flow.sdc`` with
``glenboro_tex.sdc``) at both corners, on parasitics extracted from the routed
wires, and routes again only the nets whose pins it changes. These runs were
made on a copy of the first pass's results in ``build/h_eco`` with the command
line of ``make eco`` (8 threads). Run F used the script of commit
``c4122d1``, and runs A to E drafts of it (E lacks only the figures after the
repair). None of them reached the end of detailed routing. The router needs
as much memory for this repair as for a full route, and the last run was
stopped at 70% of its first pass when the machine ran short. No
``5_4_eco.odb`` exists yet.

Cause of the whole-block reroute
--------------------------------

The first trial (``runs/eco_first.rst``) ran ``extract_parasitics`` in the
repair session itself. Extraction reorders the wires of every net in the
database, and the reordered wiring is not the routed one. The detailed
router's own checker, run on a 15 x 15 um square of the routed database,
found::

   as read from 5_3_fillcell.odb            8 markers
   after extract_parasitics in the session  33,419 markers
                                            (Short, Rect Only, Min Area,
                                             Metal Spacing, end of line)

The router then met these errors all over the block, hence 1,243,125
violations at 30% of its first pass. Run D below routed only 59 nets and
still counted 1,245,847 at 30%, so the route guides were not the cause of
the violations.

The guides were a second, smaller fault. Global routing stores its guides in
the database and they survive detailed routing: 106,152 of the 106,156
signal nets of ``5_3_fillcell.odb`` carry them. So a fresh session does not
lack guides. The detailed router reads them from the database and assigns
tracks to every net that has them (463,531 and 320,180 wires in the first
trial, against 461,601 and 318,884 in the full route).

Two more traps showed up on the way:

- ``global_route -end_incremental`` drops the wires of every net that it
  routes again, and it counts a net on a cell whose master changed, even
  when only the threshold flavor changed. With the stock setup repair inside
  the incremental window, 177 nets lost their wires that way.
- The threshold swap cannot simply move ahead of ``global_route
  -start_incremental``: the global router's database callback then crashed
  the session (signal 11 in ``GlobalRouter::addDirtyNet``).

Fix
---

``flow/eco.tcl`` now works as follows:

- Each database is extracted in a session of its own (the input before the
  repair, ``5_4_eco.odb`` after it), and both corners read that SPEF. The
  repair session's wiring is never extracted.
- Slew (``repair_design -slew_margin 20``) and hold (margin 0, since these
  are the parasitics that sign-off reads) are repaired inside the
  incremental global route. Cells that keep their place and footprint are
  locked around ``detailed_placement``.
- Setup is repaired by threshold flavor alone, after the incremental window
  (``-sequence vt_swap -repair_tns 0 -skip_crit_vt_swap -skip_last_gasp``).
  That keeps every pin shape and every wire.
- Only nets whose pins changed or moved lose their wires. Every net that
  keeps its wires loses its guides, so the router routes only the others.
- Antennas are checked afterwards and repaired in rounds. The block is then
  filled and written with its SDC.

Runs
----

=== ========= =========================================== ==================================================
run started   change                                      end
=== ========= =========================================== ==================================================
A   08:44     flavor swap ahead of the incremental route  crashed in the global router's callback
B   08:50     flavor swap after it                        killed by the kernel at 39.0 GB, 20% of the first pass
C   09:03     ``-repair_tns 0``                           stopped by hand, as the last phase swapped 398 cells
D   09:10     ``-skip_crit_vt_swap -skip_last_gasp``      stopped at 30% of the first pass, 1,245,847 violations
E   09:31     extraction in a session of its own          stopped at 70% by the memory watch, 1,141 violations
F   09:54     figures after the repair                    stopped ahead of detailed routing, as meant
=== ========= =========================================== ==================================================

Runs B, D and E routed the same 59 nets from the same 4,042 guides. Run E
printed::

   eco: before slow setup -4.0 hold 11.3
   eco: before fast setup 195.2 hold 2.2
   eco: before pins over their slew limit 111
   [INFO RSZ-0038] Inserted 33 buffers in 28 nets.
   [INFO RSZ-0033] No hold violations found.
   eco: repair nets with changed pins 59
   [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
   eco: repair cells added 33, moved or resized 0, flavor swapped 8, removed 0
   eco: repair nets to route 59
   [INFO DRT-0157] Number of guides:     4042
   [INFO DRT-0184] Done with 1917 vertical wires in 9 frboxes and 1363 horizontal wires in 6 frboxes.

Setup and hold before the repair equal sign-off's figures for functional
mode (setup -3.96 ps at SS, hold +11.3 ps at SS and +2.2 ps at FF). The
session counts 111 pins over their slew limit where sign-off counts 91 at
SS, and the difference was not looked into. The setup repair took the one
missing path from -3.961 ps to +7.110 ps with eight swaps. Run F, the final
script stopped ahead of routing, printed the figures after the repair. They
keep the extracted parasitics of the 28 split nets as they were before the
split and have none for the 33 new nets, so they are estimates only::

   eco: repaired slow setup 7.1 hold 11.3
   eco: repaired fast setup 195.2 hold 2.2
   eco: repaired pins over their slew limit 26

============== ============ ===================== =====================
figure (ps)    before       after repair, F       after routing
============== ============ ===================== =====================
setup, slow    -4.0         +7.1                  not reached
hold, slow     +11.3        +11.3                 not reached
setup, fast    +195.2       +195.2                not reached
hold, fast     +2.2         +2.2                  not reached
slew pins      111          26 (estimate)         not reached
============== ============ ===================== =====================

================================ ============== =====================================
figure                           first trial    run E
================================ ============== =====================================
cells added                      612            33 (slew buffers)
cells swapped to SLVT            11             8
nets routed again                1,022          59
tracks assigned (vert. + horiz.) 783,711        3,280
router violations, input         0              0 (first pass's final count)
router violations at 30%         1,243,125      669
router violations at 70%         (stopped)      1,141
memory at 20% of the first pass  34.9 GB        30.5 GB
================================ ============== =====================================

Run E spent about 3 minutes on extraction and repair, 4 min 20 s on pin
access and 12 min 52 s to reach 70% of the first pass. Its resident size
reached 39.2 GB, where the full route of the first pass peaked at 36.8 GB
(33 to 37 GB in its later passes, once the block was wired). The repair's
first pass works through the whole block, already wired. Other jobs held
about 7 GB then, so the watch stopped the run when 1.4 GB remained. The
router's checker alone (``drt::check_drc``) on the whole routed block went
past 41 GB in two minutes and was stopped by the kernel, so the memory lies
in checking the wired block rather than in routing the 59 nets.

Open
----

- The repair has not been routed to the end, so no slack or slew after
  routing exists, and neither do antenna, fill or ``5_4_eco.odb`` results.
  The routing needs about 40 GB free and no other router running, for its
  first pass (about 18 minutes here) and for the passes after it. The
  second and third passes also rip up in whole-block mode, so they may take
  as long as the first.
- The 669 to 1,141 violations at the first pass were not broken down, since
  the run never wrote its report. They may be the new nets' own, or the
  checker's markers on the untouched wiring (8 in the 15 um square above).
  Either way, the router's later passes may move nets near them.
- Hold was repaired to zero margin only. Fast-corner hold stands at +2.2 ps
  before the repair.
- The antenna rounds, which run a second detailed route in the same session,
  were never reached and are untested.
