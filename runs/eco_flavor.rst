Post-route repair by threshold flavor
=====================================

``flow/eco.tcl`` was rewritten so that the post-route stage mends the last
hold misses without routing anything again. For each endpoint under 3 ps of
hold slack at the slow or fast corner it takes the cells of the worst path,
launching flop first, and gives the first one that allows it the next slower
threshold flavor (SLVT to LVT, LVT to RVT). Each flavor of an ASAP7 cell has
the outline and the pin shapes of the others, which the script compares for
each swap before making it, so every wire stays as routed. A swap stands only
if every signal pin of the cell keeps 20 ps of setup slack and no pin's hold
slack falls below the smaller of its value before and the margin. Timing is
read on the flow's own extraction of the routed wiring, made in a session of
its own, for each corner.

Run
---

Run ``eco_flavor``: the script of commit ``25fd2b7`` with the command line of
``make eco`` (8 threads) on the routed database of run ``release_candidate``
(``5_3_fillcell.odb`` of the release clone), then ``make finish`` and
``signoff run signoff/glenboro_tex.toml -j 4 --only slack`` on its result.
The repair took 5 min 23 s, two extractions included; finish took 7 min and
the slack check 7 min 40 s.

The flow's timing before and after (ps; its one constraint set leaves
``scan_en`` and ``test_mode`` free, so it holds the paths of every mode)::

   eco: before slow setup 7.39 hold 11.17
   eco: before fast setup 193.59 hold -0.02
   eco: before pins over their slew limit 0
   eco: after slow setup 7.39 hold 12.41
   eco: after fast setup 193.59 hold 3.06
   eco: after pins over their slew limit 0

The 14 endpoints under 3 ps were all reached in the first round, and no
endpoint was left under the margin in the second. Thirteen are scan links,
a flop's ``QN`` to the next flop's ``SI``, mended at the launching flop
(LVT to RVT); the fourteenth, ``axi_rdata[24]`` to
``u_fill_engine.arrived_beat[24]``, at its input buffer. The swaps::

   res_data[62]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 88.77 to 77.90, hold -0.02 to 7.76
   u_footprint.product_v[32]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 176.44 to 171.23, hold 0.38 to 8.66
   res_data[38]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 78.02 to 68.71, hold 0.55 to 8.21
   res_data[54]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 157.68 to 147.24, hold 0.68 to 8.18
   res_data[40]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 67.99 to 58.39, hold 1.40 to 9.11
   request_data[48]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 145.55 to 135.28, hold 1.46 to 9.97
   u_config_registers.descriptor_word_register[5]$_SDFFCE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 118.78 to 113.34, hold 1.71 to 9.84
   res_data[59]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 95.61 to 83.80, hold 1.90 to 10.05
   u_fill_engine.request[26]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 303.99 to 273.24, hold 2.02 to 10.43
   u_fill_engine.request[85]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 161.46 to 134.99, hold 2.60 to 11.01
   res_data[49]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 89.81 to 79.80, hold 2.66 to 10.23
   input14830 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, setup 214.08 to 199.76, hold 2.72 to 5.98
   res_data[12]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 132.54 to 123.29, hold 2.76 to 10.72
   res_data[8]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup 148.46 to 136.45, hold 2.87 to 10.72

Sign-off's own timing on the repaired layout (``--only slack``): every item
of every mode and corner passes, hold +3.06 ps at FF
(``request_data[47]`` to ``descriptors[891]/SI``), +6.6 ps at TT and +12.4 ps
at SS; setup +7.4 ps at SS, all four modes. The check failed only on the
pending row ``glenboro_tex:slack``, which had nothing left under it; the row is
removed in commit ``25fd2b7``. Only the slack check was run on this layout; the
whole sign-off runs in the release pass (``runs/release_1_0.rst``).
