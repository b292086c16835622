Macro power against the specification
=====================================

The specification gives each active macro a fixed power for the sustained
workload: 2.5 mW for a 256x64, 1.8 mW for a 128x64 and 1.5 mW for a two-port
macro. The block has four of each RAM and two two-port register files, so
the macros draw 10 + 7.2 + 3 = 20.2 mW. Sign-off adds ``macro_mw`` of the
``[power]`` limits to every instance of the macro, on top of whatever the
macro's Liberty charges. The flow and sign-off therefore read run-time copies
of the kit's macro Liberty, written by ``flow/setup.tcl``, from which the
internal power was removed.

Cause
-----

The sign-off power run of ``flow_first`` gave 21.523 mW of macro power. Its
``power/instances.tsv`` holds the part that Liberty charges, which is the
same for every macro apart from its switching power:

====================================== ========== ========== ==========
instance (macro)                       internal   switching  leakage
====================================== ========== ========== ==========
``u_luma_bank_0..3`` (256x64)          0          0.3-1.9 uW 128.9 uW
``u_chroma_bank_0..3`` (128x64)        0          2.0-2.3 uW 128.9 uW
``u_queue_ram_0..1`` (64x64)           0          6.8-14.1 uW 128.9 uW
all ten                                0          34.0 uW    1,289.0 uW
====================================== ========== ========== ==========

20.2 + 1.289 + 0.034 = 21.523 mW, so the whole difference is the Liberty's
part. Every macro is counted once with its specified figure, so no macro was
counted active that is not. The leakage is the kit's ``cell_leakage_power :
128.900`` (in uW), which the run-time copies kept. It is 1.289 mW, eight
times the leakage of all standard cells (0.158 mW). The switching part is
the power of the nets that the macros' outputs drive, which the timer books
to the driving instance. It comes from the extracted wires and the loads'
pins, so no view of the macro can remove it.

Fix
---

The view writer in ``flow/setup.tcl`` now also sets ``cell_leakage_power``
to 0 (and would drop any ``leakage_power`` group). It stops if a kit view
does not have exactly one ``cell_leakage_power`` line. The copies differ from
the previous ones in that line and their first comment only, so timing is
unchanged::

   <     cell_leakage_power : 128.900;
   ---
   >     cell_leakage_power : 0;

Because ``flow/setup.tcl`` is an input of synthesis, the next ``make``
synthesizes again and every later stage follows.

Result
------

``signoff run build/h_sdc/power/glenboro_tex.toml -j 3 --only power --out
build/h_sdc/signoff_power`` read the ``flow_first`` database with the new
views (written by ``tclsh flow/setup.tcl . build/h_sdc/setup_try``) and the
configuration otherwise as committed. It took 400 s and passed. Figures in
mW:

========================= =============== ===============
figure                    ``flow_first``  new views
========================= =============== ===============
macro power               21.523          20.234
leakage power             1.447           0.158
power                     65.582          64.293
internal power            29.019          29.019
switching power           14.916          14.916
========================= =============== ===============

The macros now draw the specified 20.2 mW and the 34 uW of their output
nets. The other figures are unchanged, and the drop of 1.29 mW (2.0%) in the
block's power is the macros' leakage alone. The IR drop was not run again,
so its figures of the first record stand at the old power, which was 2%
higher.

Not checked
-----------

The specification does not say whether its macro figures include the
output nets' switching power. It is left in, at 34 uW for the ten macros
(0.17% of the macro power), since it belongs to the wires and loads.

No flow stage has run with the new views yet. The sign-off configuration
reads the views from ``build/flow/macros``, which the next ``make`` rewrites.
