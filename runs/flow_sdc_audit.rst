Flow constraints against the sign-off modes
===========================================

The flow places, builds the tree and repairs with one SDC,
``constraints/flow.sdc`` followed by ``constraints/glenboro_tex.sdc``. It
runs the functional periods (``clk`` 888.9 ps, ``cfg_clk`` 5 ns, ``tap_tck``
20 ns) with the three clocks asynchronous, times the resets as data, and
leaves ``test_mode`` and ``scan_en`` free, so that the reset bypass and the
scan paths are placed and repaired. Sign-off reads the same shared file
behind one mode file each. The modes were compared with the flow, file by
file and on the routed database of ``flow_first``, to find any path that a
sign-off mode times and the flow leaves out.

Comparison by mode
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Differs from the flow in
     - Timed there and not in the flow
   * - ``func``
     - ``test_mode`` and ``scan_en`` held at 0, resets asynchronous
       (bounded to 888.9 ps, no hold)
     - nothing. Case analysis only removes paths, and the flow's reset
       budget (355.6 ps of input delay at the same period) is tighter than
       the 888.9 ps bound.
   * - ``bist``
     - as ``func``, and each bank's select register held on the BIST side
     - nothing
   * - ``capture``
     - ``test_mode`` held at 1, ``scan_en`` at 0
     - nothing. The reset bypass that ``test_mode`` selects is timed in the
       flow, since ``test_mode`` is free there and only its own paths are
       false.
   * - ``shift``
     - ``test_mode`` and ``scan_en`` held at 1, every clock at 10 or 20 ns,
       ``clk`` and ``cfg_clk`` in phase
     - hold between ``clk`` and ``cfg_clk``

The flow's own exceptions (``set_false_path -from test_mode``,
``set_max_delay 10000`` and ``set_false_path -hold`` from ``scan_en``) touch
no path that sign-off times, because every mode holds both ports by case
analysis. Setup in shift mode is covered by the flow's tighter periods and
port budgets, and hold within one clock does not depend on the period, so
the flow repairs the same same-clock hold paths that shift mode times, the
chain links included. Ports reach registers of their own clock only, so the
port paths differ in no mode.

Hold between clk and cfg_clk in shift mode
------------------------------------------

The shared file declares ``clk`` and ``cfg_clk`` asynchronous wherever
``core_clocks_in_phase`` is 0, with a bound of one core period for setup and
no hold check. The flow therefore never sees these hold paths, while shift
mode times them with ``cfg_clk`` at 68 ps and ``clk`` at 319 ps (SS). With
the shift exceptions of ``runs/shift_exceptions.rst`` in place, the ones
that remain were read with OpenSTA on the ``flow_first`` database and the
sign-off run's parasitics (``build/h_sdc/signoff/parasitics``), with the
shift constraints:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Hold slack SS
     - Hold slack FF
   * - ``clk`` to ``cfg_clk``: acknowledge and busy synchronizers, read data
       into ``read_register``
     - 34
     - +287.9 ps
     - +172.2 ps
   * - chain 0 through ``scan_lockup_0_0`` into ``u_register_port.request``
     - 1
     - +5294.4 ps
     - +5168.8 ps
   * - chain 0 through ``scan_lockup_0_1`` into
       ``u_config_registers.read_data[2]``
     - 1
     - +4789.0 ps
     - +4847.2 ps
   * - ``cfg_clk`` to ``clk``: request synchronizer and access registers
     - 44
     - excepted in shift mode
     - excepted in shift mode

The lockup latches' own D inputs are timed in their launching clock, and so
in the flow as well (+53.2 and +73.1 ps at SS, +24.5 and +33.2 ps at FF).
The functional paths from ``clk`` into ``cfg_clk`` hold because the
``cfg_clk`` tree is 250 ps shorter than the ``clk`` tree, and the chain
links because each lockup latch passes its data half a shift period late.

Result
------

``constraints/flow.sdc`` is left unchanged. Making ``clk`` and ``cfg_clk``
synchronous in the flow would only let the repair buffer the 44 excepted
endpoints and would time the functional crossings at edge pairs of 888.9 ps
and 5 ns that never occur. The paths that the flow cannot see hold by 172 ps
or more at every corner on this layout. They stay in sign-off's shift mode,
so a later tree in which ``cfg_clk`` arrives after ``clk`` would show there.

Not checked
-----------

The comparison of the constraints is by reading the files and the timing of
one routed database. No second flow pass was run with a changed SDC. The
typical corner of the cross-clock table was not read separately, and the
sign-off run's shift figures at TT (+6.5 ps worst hold) cover it only for the
worst endpoint.
