Clock tree trial with stock settings
====================================

The stock ORFS ``cts`` step (``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets`` followed by ``repair_timing``) ran on the stitched,
placed database of ``runs/scan_chains.rst``, with no setting of the
project's for the tree and without sourcing the constraints again after it.
It was stopped by hand during hold repair, after 10 minutes without progress.

What the tool printed::

   [INFO CTS-0011]  Clock net "clk" for macros has 177 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 9905 sinks.
   [INFO CTS-0036]  inserted 32 delay buffers
   [INFO RSZ-0094] Found 323 endpoints with setup violations.
       final | ... | -273.463 | -21514.8 | ... |    120 | req_ready
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 15888 endpoints with hold violations.
       11570 | ... | -494.109 | -120385.438 | u_chroma_banks.bist_read_data[75]$_DFF_P_/SI

Diagnosis
---------

Both failures are at ports. The port budgets were written for ideal clocks,
so once the tree adds its insertion delay, an output such as ``req_ready``
leaves later than its budget allows and an input such as ``scan_in[3]`` is
caught by a first flop whose clock arrives long after the data. Hold repair
cannot fix the second by buffering a single input. The constraints use
``at_mean_arrival``, which follows the tree only when the SDC is read again
after it, with ``clock_tree_built`` set and ``SKIP_CTS_REPAIR_TIMING`` on, as
the sign-off tool's notes for ORFS describe. The macros were put on a tree of
their own (177 sinks, 267.9 um of average sink wire), which the plan wants
taken from an earlier tap of the register tree instead.

Next: a tree step of the project's own (source the SDC again after the tree,
then repair), the macro clock pins hung on the register tree, and the clock
wire model on M5.

Not run: routing, and any figure of skew or insertion delay.
