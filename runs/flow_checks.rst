Flow and floorplan checks on damaged inputs
===========================================

``make check-flow`` and ``make check-floorplan`` passed on the placed
database of pass 3 (``runs/place_outline.rst``). Each damage case under
``tests/cases`` was then applied to a copy of that database, or to a copy
of the constraints or settings, and the check run on it. Every case failed
with the line below and exit status 2 from make.

================================ ================== ===========================================================================================
case                             check              failure
================================ ================== ===========================================================================================
``macro_overlap.tcl``            ``check-flow``     ``FAIL: macros u_chroma_banks.u_chroma_bank_0.u_macro and u_chroma_banks.u_chroma_bank_1.u_macro overlap``
``open_supply.tcl``              ``check-flow``     ``FAIL: 1 supply pins are not connected``
``unmatched_constraint.patch``   ``check-flow``     ``FAIL: 3 constraint names match nothing``
``unconstrained_endpoint.patch`` ``check-flow``     ``FAIL: 63 unconstrained endpoints``
``die_ratio.tcl``                ``check-floorplan`` ``FAIL: die ratio 1.4546, not 1.4``
``low_utilization.tcl``          ``check-floorplan`` ``FAIL: utilization 42.67%, not 53% within 2 points``
``cell_in_halo.tcl``             ``check-floorplan`` ``FAIL: 1 cells in macro halos``
``macro_orientation.tcl``        ``check-floorplan`` ``FAIL: u_queue_ram_0 is R0, not MY``
``pin_order.tcl``                ``check-floorplan`` ``FAIL: req_data[1] is out of order on the north edge``
``top_layer_m8.patch``           ``check-floorplan`` ``FAIL: MAX_ROUTING_LAYER is M8, not M7``
================================ ================== ===========================================================================================

A Tcl case damages ``build/flow/results/asap7/glenboro_tex/base/3_place.odb``
in place (or ``CASE_ODB``), for example::

   openroad -no_init -exit tests/cases/macro_overlap.tcl
   make check-flow

A patch case is applied with ``patch -p1`` before the check. The two
constraint cases were run on a copy of the flow's constraints through
``FLOW_CHECK_SDC``, and the layer case on the working tree, reversed after.

Not covered by a case: the pin side of the west and south edges (the
order case covers the north edge), the core margin alone, and the north band.

Early sign-off
--------------

``signoff run --early`` on the placed database of pass 3, with each mode's
constraints given as its mode file followed by ``constraints/glenboro_tex.sdc``,
ended::

   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  constrained  33 of 33 items passed, 249 s
           note: timed by set_max_delay alone, with no port budget: tap_trst_n
   PASS  sdc          44 of 44 items passed, 250 s
   figures: timed_endpoints=56392 exceptions=22 excepted_endpoints=1164 max_delays_ns=0.8889
   SIGNOFF PARTIAL glenboro_tex (not signed off): 5 passed

In the BIST mode the only paths into the macros' inputs start at the BIST
side's registers, and in the functional mode both sides are timed, so the
case analysis on the select register's inverted output has the intended
polarity. Synthesis merged the ten wrappers' equal BIST registers
(``bist_select``, ``held_address``, ``held_data``) into one set in
``u_chroma_bank_0``, which then drives all ten macros.
