Clock tree trials
=================

Four runs of the project's clock tree step (``flow/cts_prepare.tcl`` before
the tree, ``flow/cts_finish.tcl`` after it) on the stitched placement of
``runs/scan_chains.rst``, each from the same ``3_place.odb`` in a build
folder of its own. The tree is the tool's H-tree of ``BUFx12`` in LVT, with
the clock wire model of M5. After the tree the constraints are read again
with propagated clocks, so that ``at_mean_arrival`` names a register near the
tree's mean, and setup and hold are repaired at both corners with a hold
margin of 10 ps. Figures are at the slow corner with placement parasitics,
as the step prints them.

Run A: macro pins on a tree net, scan_en timed at speed
--------------------------------------------------------

The macros' clock pins were taken off the net before the tree and joined,
after it, the tree net near each macro whose driver arrival was nearest
50 ps before the registers' mean of 349.3 ps. What the step printed::

   cts_finish: before repair setup -284.2 hold -137.2
   final | ... | -119.690 | ... | 319 | u_register_port.request_data\[8\]$_DFFE_PP_/SE
   [INFO RSZ-0032] Inserted 6135 hold buffers.

Every setup miss ended on a scan enable pin. The flow's constraints gave
``scan_en`` the core clock's 40% port budget, and from there its net of
13,000 loads reached the ``cfg_clk`` registers under the one-period bound
between the clocks. No mode times that path: every mode holds ``scan_en``
by case analysis. The flow's constraints now bound it by the shift period
with no hold check (``constraints/flow.sdc``), and the integration notes say
that the tester changes it only with the clocks stopped.

Run B: as A, scan_en bounded
----------------------------

::

   cts_finish: before repair setup -60.8 hold -137.2
   final | ... | 0.063 | ... | 0 | u_texel_crossbar.kept_cr\[130\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 6135 hold buffers.
   setup wns -77.3 tns -979.7 (after hold repair and detailed placement)

The worst path ended on ``u_pixel_queue.u_queue_ram_1.u_macro/wdata_in[11]``
with a capture clock latency of 420.3 ps, 71 ps after the registers' mean,
and seven hold buffers on its data. The tap net ``clknet_5_13_0_clk_regs``
also carried the four clock pins of the two queue memories at 25 fF each
(120 fF on the net in all), which slowed it. The tap's driver arrival had
been read before the pins were added.

Global routing of run B (stock settings, 6 threads) found no overflow: 19.9%
of the resources used in all, M2 41.2%, M3 33.4%, M4 21.1%, M5 5.5%, M6 6.2%,
M7 0.3%. Setup read -111.9 ps on global-route parasitics and -0.015 ps after
the step's repair; hold needed 312 more buffers.

Run C: a clock buffer for each macro
------------------------------------

Each macro got a ``BUFx12`` of its own, placed 6 um clear of it, with its
input on the tap whose arrival plus a guessed 25 ps came nearest the target.
The macro pins then arrived at 330.9 to 347.9 ps against a mean of 349.8 ps,
so only 2 to 19 ps early. Hold before repair read -65.8 ps, and 4,397 hold
buffers were inserted. Setup +0.1 ps and hold +8.3 ps after the step.

Run D: each buffer moved once by its measured delay
---------------------------------------------------

The step measured each buffer's delay from its tap to the macro pin (39.7 to
61.7 ps) and moved the buffer's input once to the tap that this delay calls
for. The macro pins arrived at 299.4 to 316.7 ps against a mean of 351.3 ps,
35 to 52 ps early, except ``u_luma_banks.u_luma_bank_1`` at 342.4 ps. Hold
before repair read -73.3 ps; 4,129 hold buffers were inserted (6,135 in
run B). Setup -0.5 ps and hold +8.3 ps after the step.

Run D's step is the one the flow keeps. ``report_clock_skew`` gives 191.4 ps
for ``clk`` between a register and a clock gate's input, which is not a skew
between registers; the layout report (``scripts/layout_report.tcl``) gives the
spread of register arrivals instead.

Not run here: routing of runs C and D. The full flow run of
``runs/flow_first.rst`` takes run D's step.
