Post-route repair, first trial
==============================

``make eco`` ran ``flow/eco.tcl`` on the routed database of
``runs/flow_first.rst`` (``5_3_fillcell.odb``) with the shift-mode
constraints, both corners and parasitics extracted from the routed wires. It
was stopped by hand during detailed routing.

What the stage printed::

   eco: before setup 623.1 hold -232.8 slew violations 91
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
   [INFO RSZ-0046] Found 44 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 599 hold buffers.
   eco: _132431_ OA22x2_ASAP7_75t_R to OA22x2_ASAP7_75t_SL
   ... (ten more gates of the 4 ps setup path)
   eco: 1022 nets to route again
   [INFO DRT-0156] guideIn read 800000 guides.
       Completing 30% with 1243125 violations.

The repair itself did what it was meant to: the extracted figures matched the
sign-off run (hold -232.8 ps, 91 slew pins), 13 buffers took the slew misses
and 599 hold buffers the 44 synchronizer inputs. The detailed router,
however, read guides for every net after ``global_route -end_incremental``
and routed the whole block again as if no wire existed, with 1.2 million
violations at 30% of its first pass and 39 GB in use. A full route of this
block takes 90 minutes, so the trial was stopped and nothing of it is in the
layout.

Next: route only the 1,022 touched nets and keep every other wire, for
example by handing the router the guides of the touched nets alone. Until
then ``finish`` reads the routed database directly, and
``make eco`` writes ``5_4_eco.odb`` beside it.
