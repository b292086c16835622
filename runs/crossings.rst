Crossings, structure and gate simulation before routing
=======================================================

No final database exists yet, so the sign-off checks that read the final
netlist were run from a scratch copy of ``signoff/glenboro_tex.toml`` whose
``[files]`` entries point at the netlists of the scan build. Sign-off writes
its final netlist from ``files.odb``, so the scratch copies differ only in
these two lines::

   synth = "build/scan/results/asap7/glenboro_tex/base/1_2_yosys.v"
   odb = "build/scan/results/asap7/glenboro_tex/base/3_place.odb"

The placed database carries the 16 stitched scan chains and their lockup
latches. A second copy points ``odb`` at ``1_synth.odb`` of the same build,
which holds the synthesized netlist before scan. Each run used 4 threads::

   signoff run build/xing/place/glenboro_tex.toml --only crossings,structure --out build/xing/run3 -j 4

Crossing list
-------------

Every crossing that the check finds is taken by one of the entries below.
The counts are bits for the placed netlist, in ``func`` and ``bist`` mode
and in ``capture`` mode. The shift mode only shifts the chains, so the check
does not search it on the placed netlist.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Modes
     - func, bist
     - capture
   * - ``rst_n``
     - ``u_fill_engine.axi_arvalid``, asynchronous clear
     - other
     - all
     - 1
     - 0
   * - ``rst_n``, ``cfg_rst_n``
     - first stages of ``u_reset_sync`` and ``u_cfg_reset_sync``
     - reset
     - func, bist
     - 2
     - 0
   * - ``rst_n``, ``cfg_rst_n``
     - both stages of the reset synchronizers, ARVALID register
     - other
     - capture, shift
     - 0
     - 5
   * - ``tap_trst_n``
     - every TAP register, asynchronous clear
     - other
     - all
     - 59
     - 59
   * - ``u_register_port.request``, ``u_config_registers.acknowledge``, ``busy``
     - the three synchronizers of the register port
     - synchroniser
     - all
     - 3
     - 3
   * - ``request_write``, ``request_address``, ``request_data``
     - ``u_config_registers.access_*``
     - qualified
     - all
     - 43
     - 43
   * - ``u_config_registers.read_data``
     - ``u_register_port.read_register``
     - qualified
     - all
     - 32
     - 32
   * - ``u_jtag_tap.bist_start``, ``u_memory_bist.status_started``, ``status_done``
     - the three synchronizers between the TAP and the BIST engine
     - synchroniser
     - all
     - 3
     - 3
   * - ``status_fail``, ``status_macro``, ``status_cycles``
     - ``u_jtag_tap.data_shift``
     - qualified
     - all
     - 22
     - 22

The BIST engine now returns its run state as the Gray code of
``status_done`` and ``status_started``, which replaces ``status_running`` on
the crossing with the same number of synchronizers, and the configuration
gives ``status_background`` and ``bist_zero_only`` their entries as
qualified data. The counts above are those of the runs below, which were
made before these changes. The crossings check has not been run on a
netlist since.

The descriptors and profiles are written by ``config_registers`` in the
``clk`` domain, so they cross no clock and need no entry. ``test_mode`` and
``scan_en`` are timed against ``clk`` and held by case analysis in every
mode, so they are not taken as asynchronous either.

Naming ``rst_n`` in any entry makes it asynchronous in the modes of that
entry. Without the test-mode entry, the capture mode showed the bypass of
the reset synchronizer as an unlisted crossing::

   fail unlisted/capture: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.last_stage (clk)

The test modes therefore have an entry of their own, and the reset scheme
is judged in ``func`` and ``bist`` only. The three entries of scheme other
rest on their written reasons, and the check prints them as not verified.

Structure
---------

The placed netlist has the two scan lockup latches, which were already
listed, 21 constant outputs and 4 unread inputs. Each of the others follows
from the interface document, so each is listed with its reason.

.. list-table::
   :header-rows: 1

   * - Finding
     - Ports
     - Reason
   * - unread input
     - ``axi_rlast``
     - the burst length is fixed by ARLEN and the fill engine counts the beats, and AXI4 puts RLAST on the last beat
   * - unread input
     - ``axi_rresp[0]``
     - bit 1 alone marks SLVERR and DECERR, and no exclusive access is issued
   * - unread input
     - ``cfg_addr[1:0]``
     - the register port ignores them
   * - constant output
     - ``axi_araddr[6:0]``, ``axi_arlen`` but bit 3, ``axi_arsize``, ``axi_arburst``
     - tile-aligned INCR bursts of 16-byte beats, 8 or 16 beats long
   * - constant output
     - ``res_data[47:46]``
     - reserved, zero

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Entries
     - crossings
     - structure
   * - ``build/xing/run1``
     - placed
     - none
     - 165 unlisted in func and bist, 162 in capture
     - 21 constant outputs, 4 unread inputs
   * - ``build/xing/run2``
     - placed
     - all but the test-mode reset entry
     - 2 unlisted in capture
     - pass
   * - ``build/xing/run3``
     - placed
     - as committed
     - pass, 16 items
     - pass, 7 items
   * - ``build/xing/run4_synth``
     - synthesized
     - as committed
     - pass, 18 items with the shift mode
     - scan ports unread and tied, lockup latch entry unmatched

Each run took about 80 s for crossings and 30 to 40 s for structure. In
runs 3 and 4 the only failure of crossings was the pending row, which has
nothing left to hold there. On the synthesized netlist the structure check
fails only as expected before scan insertion (16 unread ``scan_in`` bits, 16
tied ``scan_out`` bits and no lockup latches), so it is judged on the placed
netlist. The rows of both checks stay in the pending list until the final
database exists, because the committed configuration reads ``6_final.odb``.
Run on the committed configuration, both checks stop on that missing file
and are held open by their rows (``build/xing/run5_committed``).

Gate simulation
---------------

The gate simulation ran from the same scratch configuration, so its two
netlists were the synthesized ``1_2_yosys.v`` and the netlist that sign-off
writes from the placed database with its scan flops and lockup latches. The
bench and RTL were an export of commit 2369c4c in ``build/xing/tree``, whose
bench, RTL and macro models are unchanged up to this record. The run was
made from that export::

   signoff run build/gs/glenboro_tex.toml --only gatesim --out /work/main/build/xing/gs1 -j 4

Every one of the 12 bench runs passed on both netlists from the three random
starts and from all ones, 96 simulations in all. The macros used the
project's models, and ``scan_en`` was held low as ``[[inserted]]`` states. No
unknown value stopped a run, so neither the models nor the gate simulation
settings needed a change. The figures were the same from every start and on
both netlists::

   FIGURE bist_cycles 2582
   FIGURE resident_latency_cycles 23
   FIGURE workload_peak_pct 93
   FIGURE peak_two_row_pct 100
   FIGURE peak_three_row_pct 100

The BIST run (``+test=bist``) therefore passes on the placed netlist in 2,582
core cycles, against the limit of 30,000.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - whole check, 4 threads
     - 1,374 s (23 min)
   * - Verilator build, synthesized netlist
     - 60 s of conversion, bench ready after about 4 min
   * - Verilator build, placed netlist
     - 70 s of conversion, bench ready after about 5 min
   * - 48 simulations, synthesized netlist
     - 735 s together, the longest 42 s
   * - 48 simulations, placed netlist
     - 3,818 s together, the longest 155 s

The placed netlist simulates about five times slower than the synthesized
one (1.1 against 5 to 9 simulated us a second). The machine carried other
jobs during the run, with a load near 20 on 15 cores, so the times are upper
figures. The routed netlist has not been simulated, and the run holds no
timing, since sign-off simulates cells without delay.
