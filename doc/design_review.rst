Design review
=============

The plan was reviewed twice against the requirements by reading concrete cases through it, with nothing run. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it with its result. Runs named ``+test=...`` are testbench runs. Rows R1 to R11 come from the review of the plan, rows R12 to R14 from the second review, rows R22 to R26 from the review of the plan for the ECO ``bist_backgrounds``, and the other rows from the project's own work. The ECO's rows R22 to R29 concern scripts that run at commit ``a7e0309``. Release 1.2's read phases, the two cycles taken out of the resident path, the queue's read-ahead and the TAP's changes (R30 to R33) were then reviewed by one reviewer with no part in them, who worked cases through the RTL and simulated some (the read phases of every position of every texture up to 39x39 in both formats, both sitings, wrap and clamp, 21.5 million pixels, with no bank read twice in a cycle and no plan over four cycles; 400,000 cycles of random pushes and pops of the queue against a first-in first-out model, with no entry lost, repeated or out of order) and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quads in plain raster order over a frame wider than 128 texels give each tag set more tiles per quad row than it has ways, so tiles are fetched again for every quad row and a 256x256 frame reaches only 44.7% of peak.
     - serious
     - The sustained workload is 512x64 in 2x2 quads within 16x16-pixel screen tiles, the order the texture pipe sends. Fill beats are buffered and written in idle bank cycles.
     - ``+test=workload``, figure ``workload_peak_pct``: passes, 93% of peak, in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R2
     - At a wrap seam, tiles of one footprint can share a tag set and both take the same victim, and two words of one footprint row can fall in one bank.
     - serious
     - Tags are indexed by wrapped tile coordinates and every distinct tile is looked up (R12). The footprint unit gives each pixel read phases, so no bank supplies two words in one cycle (R13, R30).
     - ``+test=seams``: passes in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R3
     - With three lanes a pixel's texels take two cycles, so the peak is 0.5 and not 0.75 pixels per cycle.
     - minor
     - ``LANES`` is 2 or 4.
     - the specification's parameter range; a statement, with no run: only ``LANES = 2`` is verified and signed off
   * - R4
     - A core reset alone in mid-burst leaves the L1 with its burst, whose old beats then fill a newly allocated way.
     - serious
     - ``rst_n`` is the ARESETn of the AXI interface, shared with the L1 as AXI4 requires. The integration notes say so and the testbench's L1 drops its bursts on ``rst_n``.
     - ``+test=reset_core``: passes in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R5
     - A BIST start with pixels queued switches the macros under them, and afterwards tags still point at tiles that March C- overwrote.
     - serious
     - A BIST start drains like a register write and waits for outstanding fills. At its end every tag is invalid and the queue and counts are clear.
     - ``+test=bist``: passes in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R6
     - ``cfg_rst_n`` alone during a draining write lets the next access take the old write's acknowledge.
     - serious
     - After ``cfg_rst_n`` the register port forwards nothing until the synchronised acknowledge and busy flag are both low. An interrupted write may still be applied.
     - ``+test=reset_cfg``: passes in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R7
     - A reset arriving between clock edges leaves a registered ready high for one edge, so a request is accepted and lost.
     - minor
     - Superseded by R14. The ready outputs and ``cfg_ack`` are registered and cleared by the synchronised reset, and the interface document states which accepted requests a reset discards.
     - ``+test=reset_core``, ``+test=reset_cfg``: both pass in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R8
     - The kit's macro Liberty charges 1.345 pJ a clock edge, so the grid would carry 56.5 mW of macro current where 20.2 mW is specified.
     - serious
     - The flow and sign-off read a run-time copy of each macro's Liberty without internal power.
     - sign-off power run of ``release_1_1``: the macros draw 20.24 mW against the specified 20.2 mW, the rest being switching on their output nets. The 1.3 mW more of run ``flow_first`` was the macros' leakage, which the run-time views now leave out too (run ``macro_power``)
   * - R9
     - The bumps that land on a copy depend on its offset against the bump array, so one analysis at one offset bounds nothing.
     - serious
     - The integration notes fix the block's origin at one phase of the 96 um pattern, and the IR analysis feeds the grid at those bumps.
     - sign-off IR run of ``release_1_1`` at the centred phase with 20 bumps (run ``ir_grid``): 1.23% on VDD and 1.12% on VSS against 2.4%. A copy in MY meets the same bumps, checked by ``scripts/bump_sources.tcl``, and the hand-off read-back placed the abstract in R0 and MY
   * - R10
     - The core was sized at 53% and the same outline was called the die, so a core margin moved both utilisation and ratio.
     - minor
     - The die carries the 1.4 ratio and utilisation is counted over the core inside it.
     - the floorplan check in CI: passes (ratio 1.4000 in run ``release_1_1``)
   * - R11
     - The chroma row stacked below the luma columns left 17 um for the north logic, and pairs were called back to back where their pins face each other.
     - minor
     - The luma columns run from the south edge beside the chroma row. Pairs are face to face and each macro's orientation is listed.
     - the floorplan check in CI: passes; the layout picture of run ``release_1_1`` shows the luma columns from the south edge beside the chroma row
   * - R12
     - At a wrap seam inside a tile (1920x1080 4:2:0 with vertical wrap and midpoint siting needs chroma rows 539 and 0), two different tiles have the same unwrapped tile coordinates and set, so one is missed or both take one victim. At chroma width 17 a footprint spans three tile columns.
     - serious
     - The set comes from wrapped tile coordinates. The lookup resolves every distinct tile of the footprint (up to nine chroma tiles, four in one set), allocating one a cycle and counting each way as it resolves, so no tile of the footprint evicts another.
     - ``+test=seams``: passes in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R13
     - A 20x20 4:2:0 texture with wrap needs four different words from one chroma bank at its corner, and a 12x9 4:2:2 texture four luma words from one bank, where the plan allowed at most three cycles.
     - serious
     - Each bank supplies one word a cycle, and a pixel is read in one, two or four cycles by its read phases, as many as its busiest bank has words to supply (R30). Seam pixels are rare enough that the throughput does not move.
     - ``+test=seams``: passes in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R14
     - An asynchronous reset assertion reaches ``req_ready``, ``res_valid`` and ``cfg_ack`` between the neighbour's clock edges, so a running neighbour can see a request both taken and not taken, or a metastable valid.
     - serious
     - Both edges of ``rst_n`` and ``cfg_rst_n`` are synchronised, and the handshake outputs and every synchronous reset are driven from the result. ``axi_arvalid`` alone comes from a register that the raw pin clears, because its neighbour is reset by the same pin. The reset's start and its minimum length are specified.
     - ``+test=reset_core``, ``+test=reset_cfg``: both pass in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R15
     - A BIST ``start`` bit left high across a core reset would restart the run as soon as the reset ends.
     - minor
     - The BIST engine remembers the start bit as high on reset, so a run needs a new rising edge.
     - ``+test=bist``: passes in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R16
     - A tile filled with an error response stays resident, so later pixels on it report the error without a new fetch.
     - minor
     - The interface states that the flag describes the address and lasts until the tile is replaced or its descriptor rewritten.
     - ``+test=axi``: passes in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R17
     - A victim way lost its ready bit one cycle after its pixel left the lookup. A pixel that reached the head through the bypass of an empty queue was then issued on the old tile's words.
     - serious
     - The ready bit is cleared in the cycle of the allocation.
     - ``+test=registers``, ``+test=reset_core``, ``+test=random`` (seven runs failed before the fix): pass in run ``release_1_1`` (bench on the RTL, gate-level on the synthesized and routed netlists)
   * - R18
     - With ``axi_arvalid`` gated by the raw ``rst_n``, the pin-to-pin path carries both port budgets in the test modes, and missed by 84 ps in capture mode.
     - minor
     - ``axi_arvalid`` comes from a register that ``rst_n`` clears asynchronously.
     - run ``place_ci``: passes, no path from a reset pin to a handshake output
   * - R19
     - The BIST's failure path was never simulated: the testbench had no faulty memory, so ``fail`` and the failing-macro number were never seen, coverage excluded the mismatch branches and a mutant in fail reporting survived.
     - serious
     - The macro models take planted faults (stuck-at-0 and 1, transition, address decoder, idempotent coupling) by macro, word and bit. The test document states which classes March C- with solid data detects, and that faults between bits of one word are a limit of the algorithm.
     - ``+test=bist`` (one fault in each macro and a same-cycle pair, bench and gate-level in run ``release_1_1``) and ``make bist-faults`` (every class in every macro, run ``bist_faults`` and run ``release_1_1``): pass; coverage 100% with no BIST exclusion and control mutants 20 of 20 in run ``release_1_1``
   * - R20
     - The hand-off SDCs sourced the sign-off tool's helper to find each clock's reference register, which a chip team's tools do not have.
     - serious
     - ``make views-sdc`` writes each mode's SDC as plain SDC from the final database, each clock's reference register pin and every budget written out, the comments and exception reasons kept, under a generated-by line.
     - ``make views-readback``, which reads each SDC with only the SDC commands defined: passes in run ``release_1_1``; its damaged input (a ``source`` line) is caught by the fault row ``views_sdc_source``
   * - R21
     - The sign-off's DRC judges a fifth of the die's 10 um windows in one run, so most of the layout was never checked by the deck.
     - minor
     - Further draws of windows (``--seed``) on the release layout, tallied by ``scripts/drc_windows.py``.
     - run ``drc_seeds``: no marker in a judged rule in any of fourteen draws, which together judged 321 of the 408 windows (78.7%) and 317 of the 356 windows mostly outside the macros; 87 windows are still unjudged, and the last draws add almost none (release 1.1's layout); run ``drc_seeds_1_2``: nine draws on release 1.2's layout, no marker in a judged rule, 306 of 408 windows (75.0%) and 303 of 356 mostly outside the macros judged, 102 unjudged
   * - R22
     - Seven backgrounds make a run about seven times longer, which breaks the testbench as it stood (a 600,000-cycle watchdog, a fixed wait of 3,500 cycles after a TAP reset, 21 status polls of about 1,000 cycles), and ``+test=bist`` with all its runs over every background would take the sign-off's twelve runs over 40 s.
     - serious
     - The watchdog grows by twice each run's specified count, ``done`` must come within twice that count, and the wait after a TAP reset follows the zero-only count. Faulty runs in ``+test=bist`` choose background 0 alone, except seven full runs, six of them with a fault that only one further background detects.
     - ``+test=bist`` and the twelve runs in run ``eco_bist_backgrounds``: passes on the patched RTL in the sign-off of run ``eco_bist_backgrounds`` (twelve runs 27.5 s together, ``+test=bist`` 6.1 s, 17,998 cycles for the full run); ``make eco-bist-faults`` passes with 626 faulty runs in that run; ``+test=bist`` on that run's final netlist failed (R27); on the imported netlist of run ``eco_bist_backgrounds_2`` gatesim passes 24 of 24 items (a working run of the sign-off's gatesim alone), and on that run's final netlist in a working run of the sign-off's gatesim, 24 of 24 items
   * - R23
     - A wider ``BIST_CTRL`` would shift the one-bit write procedure, so every BIST run of the testbench and of the chip team's test program would fail.
     - serious
     - ``BIST_CTRL`` keeps its one bit. The run choice is a new instruction, ``BIST_MODE`` (``1010``), with its own one-bit register that defaults to all backgrounds and is cleared in Test-Logic-Reset; the new status field takes bits 27 to 25, which read zero before.
     - ``+test=bist`` (capture, default after a TAP reset and after Test-Logic-Reset, a ``BIST_MODE`` write that starts no run, the zero checks of bits 31 to 28 and 7): passes on the patched RTL in run ``eco_bist_backgrounds``, mutants 30 of 30 and 20 of 20 caught; on that run's final netlist ``BIST_MODE`` read back 0 (R27); fixed and passing on the imported and the final netlist of run ``eco_bist_backgrounds_2`` (working runs of the sign-off's gatesim)
   * - R24
     - One central expected-word register with its flops in one strip would put 640 loads across the die and take the chain lengths 4 to 9% apart.
     - serious
     - Each macro compares next to its read register against the complement of its wrapper's own data register, which the engine holds unchanged through the reads. The ECO's 23 new chain flops go on the shortest chains at their nearest links.
     - run ``eco_bist_backgrounds``: 16 chains of 904 to 914 flops (1.11% apart), 23 new flops each at most 1.8 um of scan wire from its link; scan shift on the ECO's routed netlist passes over 1,074 cycles
   * - R25
     - The outline leaves about 145 um2 at the 55% bound, and 640 XOR gates alone take about 84 um2.
     - serious
     - The compare uses the wrappers' data registers as its expected words and replaces the old AND and OR reduction trees and the engine's 14 compare registers. The area is checked at the patched RTL's synthesis and again at placement and global route.
     - run ``eco_bist_backgrounds``: +123.7 um2 at synthesis, 54.93% utilization at placement and global route and in the final layout (cells 15,614.8 um2 against 15,494.7), within the 145 um2 budget
   * - R26
     - Editing the frozen RTL in place would break the rebuild of release 1.1 and the requirements' rule for an ECO, and a new pass of the whole flow could not keep the released layout.
     - serious
     - The RTL and testbench change is a patch in ``eco/bist_backgrounds`` applied to a copy; the ECO is a scripted stage on release 1.1's routed database, with its own sign-off configuration and a frozen table.
     - run ``eco_bist_backgrounds``: the patches, the ECO stages and ``signoff/glenboro_tex_bist_backgrounds.toml`` are in place, and ``make finish`` keeps building release 1.1; the first run's sign-off failed on open nets, register names and spacing markers, whose causes run ``eco_bist_backgrounds_2`` fixed; its final layout was not judged, and the release pass stopped after rebuilding and signing off release 1.1 (``release_1_2_base``); release 1.2 then took the backgrounds into the RTL and went through the whole flow (run ``release_1_2``, SIGNOFF PASS), and the ECO scripts run only at commit ``a7e0309``
   * - R27
     - The ECO's plan compared each endpoint's input function by random patterns only, and the TAP's new capture of ``zero_only`` under ``BIST_MODE`` differs in about one state in 512, which none of its 384 patterns reached, so the layout kept the release's capture.
     - serious
     - An endpoint whose cone reaches an added or removed register counts as changed by structure, and every other endpoint that the patterns do not tell apart is proved equal by ABC's SAT sweep of a miter of both netlists or counts as changed.
     - run ``eco_bist_backgrounds_2``: 112 endpoints changed (``control_shift`` among them), 15,995 proved equal; the sign-off's gatesim alone passes 24 of 24 items on the imported and on the final netlist
   * - R28
     - The wiring held for the ECO's scratch routing lacked the router's patches (``RECT`` items beside vias and wire ends), so new routes passed them below the corner and end-of-line spacing, and nets that lost a load where the import removed a cell kept V1 pads under the minimum M1 area.
     - serious
     - ``flow/eco_hold.py`` reads every held net's patches from the DEF; every net whose pins the import changes is routed again; violations that remain beside held wiring send their nets, held or new, to a further round.
     - run ``eco_bist_backgrounds_2``: 179,619 patches held, 3,436 nets routed, 22 violations after the first round and 0 after the second; the sign-off's DRC deck has not yet judged the result
   * - R29
     - The ECO's bound of 3,500 nets routed again came from a plan that counted new nets and nets crossing new cells, not the nets whose pins the change itself alters.
     - minor
     - The bound stays as set; the record counts the nets that the import touches before any routing choice.
     - run ``eco_bist_backgrounds_2``: about 3,600 nets touched by the import alone (1,332 new, 551 of removed gates, 1,716 whose pins change); the ECO's sign-off configuration is no longer run, since release 1.2 left the ECO for a whole run
   * - R30
     - A resident two-row footprint on the seam plan took 31 cycles from request to result (30 with four lanes), against the specification's 24: the plan took nine cycles however few words its banks supplied, and the corner of a 12x9 4:2:2 texture with wrap needs four words from one luma bank, so shortening the plan alone could not reach 24 on the 23-cycle path.
     - serious
     - The footprint unit gives each pixel read phases, and the plan takes one, two or four cycles, as many as the busiest bank has words to supply. The conversion lanes take Cb and Cr straight from the chroma filter's last register, and the RGB filter's rounding add ends in the result port's registers, which takes two cycles out of the path.
     - ``+test=latency``: 21 cycles on one-cycle plans, 22 on two-cycle plans and 24 on the four-cycle plan with two lanes, 20, 21 and 23 with four (``make bench-lanes4``); it failed with 31 before the mend
   * - R31
     - The TAP loaded ``start``, ``zero_only`` and the instruction at the rising TCK edge that leaves Update-DR or Update-IR, so a run did not start while TCK was stopped low in Update-DR, and on a running TCK it started half a TCK late, where IEEE 1149.1 loads them on the falling edge.
     - serious
     - The three registers load on the falling edge of ``tap_tck`` in their Update state.
     - ``+test=bist``: ``req_ready`` falls 4 cycles after the falling edge with TCK stopped, and the zero-only run ends after 2,584 cycles; ``make tap-bench``: every update takes effect at the falling edge; both failed before the mend
   * - R32
     - With four lanes a pixel that followed two pixels issued in consecutive cycles waited one cycle, because the queue read its macros only as far ahead as its head registers could take, so the next entry was not yet in a head register at the second pop (pattern two-row, two-row, three-row: 4.92 cycles a repetition against 4).
     - minor
     - The queue reads one entry more than its free head registers can take, and a word that arrives while they are full and none leaves is dropped and read again from the same address. No flop is added.
     - ``make bench-lanes4``, ``+test=latency``: 4.00 cycles a repetition for the patterns 223 and 22S, and the workload rises from 53% to 59% of the four-lane peak; 5.00 with the read-ahead removed before the mend of R34; since that mend the patterns take the same cycles without it, and the queue-drain case of ``+test=latency`` tells the two apart: a fifth pixel that reaches the queue at the third issue of four pixels released by their fills gives its result 3 cycles after the fourth without the read-ahead, against 1 (fault ``queue_no_read_ahead``)
   * - R33
     - ``BIST_STATUS`` could read ``done`` and ``running`` both set, or both clear, for one TCK cycle, because the two bits crossed into ``tap_tck`` through separate synchronizers.
     - minor
     - The engine sends its run state as the Gray code of ``done`` and ``started`` (idle 00, running 01, done 11), in which one bit changes at each step, and the TAP decodes running as started and not done.
     - ``make tap-bench``: 803 captures across a change of state, none a mixture; 36 of 803 were mixtures before the mend
   * - R34
     - With four lanes a pixel waited one cycle where the queue first turned from its bypass to its macros: the sequencer registered readiness only for the next head register's entry after a pop or for an input that bypassed an empty queue, and the first macro read of a backlog arrived in the cycle of a pop after two pops had drained the head registers, so that entry became head with its readiness clear (a burst of 6 repetitions of two-row, two-row, three-row: 24 cycles from the first result to the last, where its plans take 23).
     - minor
     - The queue names every entry that becomes head in the next cycle from the input or from the macros, and the sequencer registers its readiness.
     - ``make bench-lanes4``, ``+test=latency``: every repetition of the patterns 223 and 22S, and 12 bursts of 6 to 15 repetitions of each from an idle block, take no more cycles from the first result to the last than their plans; with four lanes, before the mend, the 150 pixels of 223 and each of its first nine bursts took one cycle more than their plans, and the bench stopped at its tenth error
   * - R35
     - With four lanes a pixel that reaches the queue in the cycle in which an older entry's word arrives from the queue macros is written to the macros, because the queue appends one entry a cycle, and it can become head a cycle after a pop has left the head registers empty. In the queue-drain case of ``+test=latency`` (four pixels released by their fills, a fifth arriving at the second issue) its result comes 2 cycles after the fourth at an L1 latency of 25, where 1 is allowed, and on time at 24.
     - minor
     - None in this release. Two appends in one cycle would add a write port to the head registers and a second path from the input to them.
     - ``make bench-lanes4``, ``+test=latency``: the queue-drain sweep prints the figure at that alignment and does not judge it
