Scan chains after global placement
==================================

The chains are stitched by ``flow/scan_stitch.tcl`` in the placement step
that resizes (``PRE_RESIZE_TCL``), on the globally placed database, so
``make place`` writes a stitched ``3_place.odb`` and the chain description
``scan_chains.json`` beside it. The run below was made in a build folder of
its own from the committed RTL and settings (outline 231.714 x 165.51 um)::

   make FLOW_BUILD=/work/main/build/scan FLOW_THREADS=5 scan
   make FLOW_BUILD=/work/main/build/scan FLOW_THREADS=5 scan-sim
   make FLOW_BUILD=/work/main/build/scan four-state

Stitching
---------

Of 13,266 scan flops, 13,262 are on the chains. The four kept off are the
second stages of the synchronizers ``u_config_registers.u_request_sync``,
``u_memory_bist.u_start_sync``, ``u_register_port.u_acknowledge_sync`` and
``u_register_port.u_busy_sync``. The TAP's flops, the reset synchronizers,
the first synchronizer stages and the asynchronously cleared ARVALID register
are plain flops, so no chain can reach them. The stitch's own lines::

   scan_stitch: 13262 chain flops, 4 scan flops kept off the chains
   scan_stitch: chain  0  828 flops  2 lockups  clocks cfg_clk,clk  from u_footprint.product_u\[13\]$_DFFE_PP_ to u_luma_banks.bist_read_data\[7\]$_DFF_P_
   scan_stitch: chain  1  829 flops  0 lockups  clocks clk  from u_memory_bist.status_cycles\[6\]$_DFFE_PP_ to u_memory_bist.status_fail$_DFFE_PP_
   scan_stitch: 16 chains of 828 to 829 flops, 2 lockup latches, 23576.0 um of links pin to pin

============ ====== ========= ======= ==============
chains       flops  inverted  lockups clocks
============ ====== ========= ======= ==============
0            828    no        2       clk, cfg_clk
8            828    no        0       clk
the other 14 829    yes       0       clk
============ ====== ========= ======= ==============

The lengths differ by one flop (0.12%, against 2%). Every ``cfg_clk`` flop
lies in the west strip, where the 83 of them are gathered into one run of
chain 0 with a ``DLLx1`` lockup latch at each end (after
``u_config_registers.read_data[13]`` from ``clk`` to ``cfg_clk``, and after
``u_register_port.request_data[4]`` back to ``clk``). The clock of each flop
was traced through buffers and the 165 clock gates to its port.

Each half strip is ordered as a serpentine of bands whose height balances
the sweeps across the band against the steps inside it. The links add
23,576 um of pin-to-pin length (1.78 um a link). Ordering each half strip by
y alone gave 34,797 um on the same placement, so the bands save 32%.
The committed script adds a guard for an unconnected D and a generator
field to the description after this run. Run again alone on the same
globally placed database, it gave the same chains. Detailed placement then legalized with at most 8.5 um of displacement, and
``make check-flow`` passed on the stitched database.

Shift simulation
----------------

``scripts/scan_shift.py`` writes a netlist from the database, simulates it in
Icarus with the kit's cell models (a run-time copy with each threshold's
names and a 20 ps output delay on flops and latches, so that flops behind a
clock gate do not race their neighbours) and the project's macro models, and
shifts 989 cycles at 10 ns with ``test_mode`` and ``scan_en`` high and
``clk`` and ``cfg_clk`` together. Each chain receives 32 alternating bits, a
single one among 48 zeros at a place of its own and pseudo-random bits, and
scan_out is compared with scan_in delayed by the chain's length and inverted
for odd lengths.

Every chain passed, in about five minutes of simulation::

   scan_shift: chain  0 length 828 inverted 0 lockups 2 pass, 162 bits checked
   scan_shift: chain  1 length 829 inverted 1 lockups 0 pass, 161 bits checked
   scan_shift: chain  8 length 828 inverted 0 lockups 0 pass, 162 bits checked
   scan_shift: PASS 16 chains, 989 shift cycles

Damaged netlist
---------------

``tests/cases/scan_broken_link.tcl`` joins one SI to the SI of the flop
before it, so that the chain skips that flop. On a copy of the stitched
database it moved ``_187053_`` of chain 0 past
``u_register_port.state[3]``, inside the ``cfg_clk`` run::

   cp build/scan/results/asap7/glenboro_tex/base/3_place.odb build/scan/case/3_place.odb
   CASE_ODB=build/scan/case/3_place.odb openroad -no_init -exit tests/cases/scan_broken_link.tcl
   python3 scripts/scan_shift.py --chains build/scan/results/asap7/glenboro_tex/base/scan_chains.json \
       --odb build/scan/case/3_place.odb --work build/scan/case/scan_shift

Chain 0 then failed and the others passed, with exit status 1::

   scan_shift: chain  0 length 828 FAIL 93 of 162 bits wrong (cycle 859 expected 0 saw 1, cycle 860 expected 0 saw 1, cycle 861 expected 0 saw 1)
   scan_shift: FAIL: 1 of 16 chains did not shift their pattern

Four-state reset check
----------------------

``scripts/four_state.py`` elaborates the RTL with the slang frontend of
Yosys (Icarus cannot parse the named assignment patterns of
``footprint_sequencer`` nor some unpacked-array contexts of ``footprint``),
writes it back at the register and mux level without optimisation, and
simulates it in Icarus with the project's macro models and the kit's clock
gate model. Every input is idle, each reset is held for its minimum length
from time zero (``rst_n`` 4 ``clk`` cycles, ``cfg_rst_n`` 4 ``cfg_clk``
cycles, ``tap_trst_n`` one ``tap_tck`` cycle), and the control outputs are
read at 1,000 falling ``clk`` edges from the last release::

   four_state: PASS 7 control outputs known at 1000 clk edges from 22.9 ns, resets held for their minimum lengths

With ``tests/cases/four_state_result_valid_reset.patch``, which removes the
reset of the result output register, it fails::

   make four-state FOUR_STATE_PATCH=tests/cases/four_state_result_valid_reset.patch
   FOUR_STATE unknown 23.140 ns res_valid x
   four_state: FAIL: 1000 unknown samples after reset on res_valid

Not checked
-----------

Shift timing is not yet analysed: hold on the chain links and through the
lockup latches needs the clock tree and the shift mode's constraints. The
chains are not yet part of the placed-design check that CI runs, and
sign-off has no entry for the lockup latches. The shift simulation ran on
the placed database only, not on a routed netlist. The four-state run
covers one idle start with all resets together, not each reset alone. The
rule that reruns the stitch when the chain description is missing was not
exercised.
