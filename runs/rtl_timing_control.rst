Timing of the control units before placement
============================================

After the reset synchronizer's test bypass was taken into its last stage,
the control units that failed in the timing after global placement were
synthesized and timed one at a time, before and after their RTL was changed.
Every figure here is an unplaced estimate at the slow corner without wires,
and placement, wires and derates cost about 150 ps more, so +150 ps is the
aim for each unit.

Each unit was synthesized with Yosys from the RTL with the package, the clock
gate, the synchronizer and the queue wrapper. The Liberty files are run-time
copies of the kit's SS RVT and LVT files, with ``fakeregfile_64x64`` as a
black box::

   read_slang rtl/glenboro_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/sram_queue.sv rtl/X.sv
   hierarchy -top X
   synth -flatten -top X -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
   dfflibmap -liberty SEQ_RVT_SS
   abc -D 888 -constr abc.constr -liberty ...
   stat -liberty ...

``abc.constr`` gives ``BUFx2_ASAP7_75t_R`` as the driver and 3.898 fF as the
load, which is what makes ABC buffer at all. The Kogge-Stone adder map is the
flow's own. The netlist was then read into OpenROAD and placed on a square
floorplan at 30% with zero wire resistance and capacitance. The only change
made there was ``repair_design``, for slew and capacitance on wide-fanout
nets. Without it one unbuffered NOR2 drove 562 flops and the figures were
meaningless. The clock was 888.9 ps with 27 ps of setup uncertainty. Inputs
and outputs of the unit were timed at zero delay, so paths that cross into
another unit are not counted in full.

Note that ABC, given 888 ps, recovers area on every path that it sees as
met. Adders and small multipliers then come out close to ripple form, so
paths that do not limit a unit move by up to about 100 ps from one netlist
to the next. The flow's synthesis has the same target.

Figures
-------

Before is the commit that took the reset bypass into the synchronizer, and
after is the final RTL. Cells are counted after buffering. Areas are Yosys's
figures before buffering.

======================== ============ ============ ========== ========== ============ ============
unit                     slack before slack after  cells      cells      area before  area after
                         (ps)         (ps)         before     after      (um2)        (um2)
======================== ============ ============ ========== ========== ============ ============
``tile_tags``            -83.4        +132.2       23,148     22,454     2,507.7      2,707.9
``fill_engine``          -48.7        +77.1        7,318      8,195      862.9        984.6
``footprint_sequencer``  +157.3       +297.6       2,633      2,628      276.8        279.0
``pixel_queue``          +252.6       unchanged    2,936                 389.3
``config_registers``     +175.4       unchanged    5,771                 1,127.1
``memory_bist``          +215.9       unchanged    813                   101.3
======================== ============ ============ ========== ========== ============ ============

OpenROAD's lines for ``tile_tags`` before and after::

   worst slack max -83.4
   tns max -12258.7
   failing: 290

   worst slack max 132.2
   tns max 0.0
   failing: 0

With the reset bypass in the synchronizer, ``pixel_queue``,
``config_registers`` and ``memory_bist`` have no failing path left. Their
worst endpoints are the queue's held head word (+252.6 ps), a descriptor's
``width_m1`` (+175.4 ps) and the BIST cycle counter (+215.9 ps), so they were
left unchanged.

Tile tags
---------

The failing paths ran from ``resolved``, ``allocated`` and
``resolve_pixel`` into ``resolved``, ``way``, the ready bits and the counts. In one cycle the
resolve stage picked the first unresolved tile, muxed its set, key and tile
coordinates, chose a victim among the zero-count ways of that set from the
pointer (with a bypass for the pointer and count of the allocation made in
the cycle before), formed ``allocate`` and drove about 200 enables and the
decode of the victim's slot. The worst path, from ``resolved[0]`` to
``luma_ready[5]``, had 19 cells and arrived at 914.0 ps.

The next tile to allocate is now picked one cycle ahead into a pick register
with its set (also one-hot), key, tile coordinates and the tiles equal to
it. The pick after it is formed from the unresolved tiles without the held
pick, so allocations still follow one a cycle. The pointer moves with the
allocation itself, the pending counts are one register, and each slot has a
registered zero-count flag. Every set's round-robin victim is formed in
parallel from registers, and ``allocate`` uses a separate any-free term, so
the pointer is off its path. Ready bits, error bits and pointers are cleared
or moved by slot, without the set mux. In the compare stage the sets and the
used tiles are registered one-hot with the pixel, and a hit is encoded from
the four way matches, since a tile is held at most once.

A pixel whose tiles all hit takes the same cycles as before. A pixel with a
miss takes one cycle more, for its first pick. The Lookup section of the
specification describes the pick stage. The worst path is now the compare
stage, from ``compare_luma_set`` to ``luma_pending`` (+132.2 ps).

Fill engine
-----------

In the placed run, ``buffer_read`` reached 637 buffer flops, because the
input register's move into the buffer waited for the bank grant of the
oldest beat. The buffer now has a fourth entry, so the input register moves
on every cycle and no buffer write enable depends on the grant. The four-beat
limit behind ``axi_rready`` is unchanged, so the ports see the same beats,
writes and ready.

Before placement, the worst path was the 33-bit fill address sum in the same
cycle as the choice of a free AXI ID (-48.7 ps). The sum is now carry-selected
above the 19-bit tile index and has a stage of its own, which sends a fill
request to AXI one cycle later. A burst now ends on each ID's own beat count,
with no mux by the beat's ID. The worst paths are now the tile-row product
(+77.1 ps) and the address sum (+84.3 ps). Both are adders that ABC left
close to ripple form, and in an earlier netlist of this series the same
product had +179.1 ps.

Sequencer
---------

The worst path ran from the binary plan cycle through its decode to the bank
selects and the chroma read addresses (+157.3 ps). The cycle is now counted
one-hot, which takes the decode off the path. The issue decision is still made
in one cycle.

Testbench
---------

After each change all twelve runs gave BENCH PASS.
``resident_latency_cycles`` stayed at 23, ``workload_peak_pct`` at 93 and both
peak figures at 100. The workload took 69,812 cycles before, 69,998 with the
pick stage, and 69,814 with the fill address stage.

Not run
-------

The changed RTL was not placed, so the paths that the timing after global
placement reported were not timed again with wires, derates or the other
units' outputs. No cycle was removed from the resident path. Taking an
all-hit pixel straight from the compare stage would put the tag compare and
the queue bypass in one cycle, and that stage is already the worst in the
tags.
