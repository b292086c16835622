Clock tree and global route with repair margins
===============================================

The first pass repaired setup to -0.2 ps at the tree and +0.03 ps after
global routing, and detailed routing then took the block to -4.0 ps at SS.
Slew rose past 0.32 ns on 13 long nets after routing (a ``BUFx10`` driving
76 loads over 41 x 33 um was the worst). This run judged the fixes at global
route: a 20 ps setup margin at the tree and after global routing
(``SETUP_SLACK_MARGIN``), a 20% slew margin and a 10% capacitance margin in
placement and global routing (``SLEW_MARGIN``, ``CAP_MARGIN``), and a third
pass in the tree step that retries a macro clock tap where the measured
arrival still misses its target by over 10 ps. It ran ``make grt`` on a
worktree at commit ``81ac054`` (new outline and grid, synthesis of that
commit), 8 threads.

The tree step printed::

   cts_finish: register mean arrival 354.0 ps, macro target 304.0 ps, 1168 tree nets
   cts_finish: macro_clock_buffer_5 measured 338.9 ps, now 312.0 ps, tap clkbuf_3_2_0_clk_regs/Y
   cts_finish: macro_clock_buffer_8 measured 318.6 ps, now 311.9 ps, tap delaybuf_2_clk/Y
   cts_finish: macro_clock_buffer_9 measured 315.0 ps, now 313.6 ps, tap delaybuf_2_clk/Y
   cts_finish: before repair setup -41.2 hold -74.4
   [INFO RSZ-0032] Inserted 4355 hold buffers.
   cts_finish: after repair setup wns 19.3 tns 0.0

``macro_clock_buffer_5`` clocks ``u_luma_bank_1``, which the first pass left
10.9 ps ahead of the registers: its first tap was a deep tree net far from
the buffer, whose wire the guess left out.

Global routing (no overflow)::

   M2              861269        349704           40.60%             0 /  0 /  0
   M3             1171957        374382           31.95%             0 /  0 /  0
   Total          5119931       1007625           19.68%             0 /  0 /  0
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 14 nets.
       final |       0 |     554 |      178 |      4 |    13 |    +0.1% |   20.034 | ...
   [INFO RSZ-0032] Inserted 171 hold buffers.

================================ ================== ==================
figure                           flow_first         this run
================================ ================== ==================
setup after the tree (SS)        -0.2 ps            +19.3 ps
hold buffers at the tree         4,197              4,355
setup after global route (SS)    +0.03 ps           +20.0 ps
slew nets repaired at global     not counted        14
route
tree step                        4 min 57 s         12 min 16 s
global route                     10 min 26 s        12 min 34 s
cells after global route         not counted        106,544
================================ ================== ==================

The tree step takes seven minutes more, most of it in the tap retries and
the repair to the margin. The run stopped at global route, so detailed
routing, extraction and sign-off timing were not run here.
