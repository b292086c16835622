Matching the netlist to the RTL
===============================

The ``rtl`` item of the sign-off of run ``flow_first`` (routed layout at
``1431fc5``) could not match 2,493 of 14,542 registers, found 100 that
differ and left 20 undecided. Its ``macros`` item found 736 of 884 macro
inputs different from the RTL. Both figures come from register names that
synthesis loses, not from a difference in function. The synthesis settings
below (commit ``b7effcf``) keep the names. The before and after figures were
taken on the synthesized netlist with ``signoff run ... --only rtl`` and a
scratch configuration whose ``files.odb`` is ``1_synth.odb``, since no
placement was run here.

Red channel
-----------

``partial`` in ``convert_lane`` is an unpacked array of three words that
three generate blocks write, and slang passes it to Yosys as a memory. The
flow maps that memory late, into one flop vector named after its first word
(``partial[0]``) with the constant bits already dropped, so that from bit 27
on a netlist bit number no longer matches the RTL bit number. A simulation
of the synthesized ``convert_lane`` against the RTL, with both run on the
same random inputs, gives the pairs::

   netlist partial[0][3]  = RTL partial[0][3]
   netlist partial[0][29] = RTL partial[0][30]
   netlist partial[0][62] = RTL partial[0][64]
   netlist partial[0][77] = RTL partial[0][79]
   netlist partial[0][82] = RTL partial[1][3]

The check pairs registers by name first, so the red word's bits 29 to 52 and
62 to 77 got the wrong partners and were reported as different, and ``red``
behind them. The names of the green and blue words (``partial[0][82]`` and up)
exist only in the netlist, so the check paired those bits by function and
found no difference. The RTL, the synthesized lane and the lane as the
check reads it gave the same red, green and blue on 200,000 random cycles
in Verilator. With the names kept (below), the check proves every register
of both lanes equal to the RTL. The RTL is unchanged, and no testbench case
was added, because there is no difference for a bench to show.

Merged registers
----------------

``opt_merge`` folds registers whose inputs are equal. The ten macro wrappers
hold equal bist select, address and data registers, the engine repeats one
pattern bit over its 64 data bits, and the luma and chroma banks register
the same fill data. Synthesis kept one register of each set, under one of
its names. Behind the merged registers, the check could match no macro
input, so the read data of every macro, and the logic fed by it, was left
unmatched.

Fix
---

``flow/synth_keep.tcl`` runs as ``SYNTH_CANONICALIZE_TCL`` before synthesis
proper. It maps the three memories (``partial`` of both lanes and the
crossbar's ``delayed``) there, so that each word keeps its RTL name, splits
every flop into single bits and marks it ``keep``, which ``opt_merge``
respects, and flattens and purges the design so that each flop is named
after the net by which the check names it. A keep does not stop
``opt_dff``, which still turns constant flops into ties. Scan replacement
swaps only the master of each flop, so the names reach the final netlist.

Results
-------

Both columns are the synthesized netlist. The first is bit for bit the netlist
of run ``flow_first`` (same SHA-256 as its sign-off input).

=================================== =========== ===========
                                    before      after
=================================== =========== ===========
registers counted by the check      14,542      14,789
unmatched                           2,492       1,372
differ                              100         0
undecided                           22          31
RTL registers without partner       1,338       39
netlist registers without partner   25          23
macro inputs that differ            736 of 884  0 of 884
cells (Yosys, macros included)      101,463     105,169
flops                               13,338      14,646
standard cell area (um2)            13,054      13,643
check time (s)                      417         367
=================================== =========== ===========

Keeping the merged registers costs 1,308 flops, 3,706 cells and 589 um2
(4.5% of the standard cell area). The bist registers now sit at each of the
ten macros, as the plan places them. Synthesis took 3 min 28 s against
3 min 34 s. A fresh synthesis from the committed files gave the same netlist
(SHA-256 ``0086bc68...``).

Still open
----------

The ``registers`` item still fails. The check names the 39 RTL registers
that have no partner as the source of every remaining miss::

   note: 39 registers of the RTL have no partner: next_valid, head_valid,
   u_pixel_queue.occupancy[5], ... and 34 more
   note: every difference comes through those registers

Sixteen of them are constant registers of ``tile_tags`` without a reset
(``compare_used`` and ``resolve_used`` bits 0 to 4, and the diagonal of
``chroma_same_column`` and ``chroma_same_row``), which ``opt_dff`` replaces
by ties whatever their keep. The other 23 are the pixel queue's valid bits
and counters, which carry the same names on both sides. A simulation of the
queue alone against its synthesized netlist over 400,000 random cycles found
no difference. A second scratch configuration that lists only the sixteen
constant registers under ``[[retimed]]`` made the whole item pass, the queue
included (8 items, 522 s)::

   note: not a full proof: 1403 of 45060 compare points rest on 20000
   random cycles (bist_read_data[512], bist_read_data[513], ... and 1400 more)

The configuration has no such entry yet, so the item stays open until either
that entry is added with its reason or the RTL stops registering the
constant bits. The final netlist was not checked, since no placement was
run. Gate simulation, coverage and mutants were not run again, since the RTL
did not change.
