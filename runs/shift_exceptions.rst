Shift-mode hold into the register port's crossings
==================================================

Shift mode runs ``clk`` and ``cfg_clk`` in phase at 10 ns, so every path
from the register port's ``cfg_clk`` registers into the core is timed there
as a synchronous path. The ``cfg_clk`` tree is short (68 ps at SS) and the
``clk`` tree long (319 ps), and the sign-off run of ``flow_first`` failed
hold on 44 such endpoints: -232.8 ps at SS, -184.2 ps at TT and -157.2 ps at
FF. The worst of them, from that run's report::

   u_register_port.request$_SDFF_PN0_/CLK        0.0631  (cfg_clk)
   u_register_port.request$_SDFF_PN0_/QN         0.1238
   u_config_registers.u_request_sync.stage[0]/D  0.1388  data arrival
   u_config_registers.u_request_sync.stage[0]/CLK 0.3461 (clk)
   library hold time 0.0175, uncertainty 0.0080  0.3716  data required
                                                -0.2328  slack (VIOLATED)

Cause
-----

Only one of the 44 endpoints is a synchronizer's first stage, the D input of
``u_config_registers.u_request_sync.stage[0]``. The other 43 are the access
registers ``u_config_registers.access_write``, ``access_address[9:0]`` and
``access_data[31:0]``, which take the held request in the core only while
the synchronized request is high. These are scan flops on chain 0. Neither
kind captures anything that a chain shifts out:

- The first stage is a plain flop on no chain. Its only load is the second
  stage, which is on no chain either (its SI is tied low).
- An access register shifts during shift mode. ``scan_en`` holds its SE at
  1, and its next state ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` then
  depends on SI alone, so the D input is never captured.

Hold buffers on these paths would only make up for a clock relation that
exists in shift mode alone. The post-route repair trial
(``runs/eco_first.rst``) placed 599 of them for these 44 endpoints.

Fix
---

``constraints/shift.sdc`` removes the hold check of exactly these paths,
each exception with its reason::

   set register_port_launch [get_pins u_register_port.*/CLK]
   set_false_path -hold -from $register_port_launch -to [get_pins {*_sync.stage?0?*/D}]
   set_false_path -hold -from $register_port_launch -to [get_pins u_config_registers.access_*/D]

The first stages are found by the synchronizer wrapper's instance names
(``u_*_sync``, stage 0), which the reset synchronizers
(``first_stage``, ``last_stage``) do not match. The ``-from`` limits both to
paths launched by the register port, the only ``cfg_clk`` logic, so of the
six first stages only ``u_request_sync`` is affected. Both exceptions end on
D pins, so the chain links, whose paths end on SI pins, stay timed, the two
through the lockup latches included. The shift constraints are read before
the shared file that creates the clocks, so the exceptions name the
register port's clock pins and not the clock.

Proof
-----

``scripts/check_shift_exceptions.py`` (``make check-shift-exceptions``)
reads the exceptions of ``constraints/shift.sdc``, the final netlist
(``6_final.v``), the chain description (``scan_chains.json``, written by
``flow/scan_stitch.tcl`` beside the placed database) and the kit's Liberty,
and proves for every register behind the ``-to`` pins one of two statements:

- on no chain: it is on no chain and no lockup latch, and its outputs reach
  combinationally only registers, memories and ports outside the chains (no
  chain flop pin of any kind, no lockup latch, no clock gate, no
  ``scan_out``);
- on a chain: the named pin is the functional D input, the flop's Liberty
  next state is independent of it with SE at 1, and SE is driven from
  ``scan_en`` through buffers and inverters only, at 1 under the shift
  case analysis.

It first checks the chain description against the netlist: every SI is fed
through buffers and inverters from the previous flop, a lockup latch fed
from it, or ``scan_in``. On the ``flow_first`` netlist and chain
description::

   check_shift_exceptions: 106243 instances, 16 chains, scan_en held at 1
   check_shift_exceptions: line 24: u_config_registers.u_request_sync.stage[0]$_DFF_P_ on no chain, reaches only u_config_registers.u_request_sync.stage[1]$_DFF_P_/D
   check_shift_exceptions: line 24: 6 pins, 6 registers proved on no chain, 0 chain flops proved to shift SI
   check_shift_exceptions: line 28: 43 pins, 0 registers proved on no chain, 43 chain flops proved to shift SI
   check_shift_exceptions: PASS 2 exceptions proved

``tests/cases/shift_sync_on_chain.py`` puts the request synchronizer's first
stage in the middle of chain 0 in the chain description. The check then
fails with exit status 1::

   check_shift_exceptions: FAIL chain description: chain 0: u_config_registers.u_request_sync.stage[0]$_DFF_P_/SI is fed from nothing, not from u_request_port.skid_data[16]$_DFFE_PP_
   check_shift_exceptions: FAIL line 24: u_config_registers.u_request_sync.stage[0]$_DFF_P_ is on scan chain 0 at flop 414, and DFFHQNx1_ASAP7_75t_L has no scan enable to deselect D during shift
   check_shift_exceptions: FAIL: 3 findings, the shift exceptions are not proved

A netlist in which the first stage's output drives the SI of
``access_data[21]`` also failed, with ``is on no chain but reaches
u_config_registers.access_data[21]$_DFFE_PP_/SI (chain 0)``. That netlist
was made by hand and is not kept.

Sign-off timing
---------------

``signoff run build/h_sdc/glenboro_tex.toml -j 4 --only timing --out
build/h_sdc/signoff`` on the ``flow_first`` routed database (a copy in
``build/h_sdc/flow_first``), with the committed constraints and otherwise
the committed configuration. Slack in ps:

======================== ================ ================ ================
shift mode               SS setup/hold    TT setup/hold    FF setup/hold
======================== ================ ================ ================
``flow_first``           +623.1 / -232.8  +703.4 / -184.2  +741.7 / -157.2
with the exceptions      +623.1 / +11.3   +703.4 / +6.5    +741.7 / +2.2
======================== ================ ================ ================

The setup column is the worst check against the late clock, the recovery
of ``tap_trst_n``, as in the first record. All 44 endpoints left, and shift mode has no hold miss at any
corner. Its worst hold paths are now chain links within ``clk``, the same as
in the other modes::

   hold/shift/SS  0.011346 ns  u_fill_engine.request[68]$_DFFE_PP_/QN to u_config_registers.g_descriptor[8].mode[2]$_DFF_P_/SI
   hold/shift/FF  0.002231 ns  u_request_port.skid_data[57]$_DFFE_PP_/QN to u_config_registers.g_descriptor[7].chroma_base_low[31]$_DFF_P_/SI

The checks ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` passed:
23 exceptions, each with its reason and each matching paths, none a blanket.
The excepted endpoints rose from 1,172 to 1,216, the 44 above. The slack
check stays open only on the 4.0 ps setup path of the first record, and
``electrical`` on its slew misses. A second run, ``--only
sdc,constrained,exceptions,crossings --out build/h_sdc/signoff_sdc``, passed
all four (crossings 15 of 15 items; the check does not search shift mode).

The configuration's own fault entries were not changed. A scratch copy that
held only this entry, with the ``flow_first`` files as its needs, passed
``--only faults`` (1 of 1, 33 s): the check passed on the clean copy and
failed on the damaged chain description.

Not checked
-----------

The proof reads the netlist and chain description of ``flow_first``. The
next pass writes new ones, and the check must run on them
(``make check-shift-exceptions`` reads ``6_final.v`` and ``scan_chains.json``
of the flow's results, which must come from the same pass). Capture mode
still times these paths as asynchronous, and the values that the
synchronizer's stages hold after shift are unknown to a pattern generator,
which must treat them as such. No shift simulation was run with the changed
constraints, since the constraints change no cell.
