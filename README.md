# Glenboro-TEX

Glenboro-TEX is the YCbCr sampler of a GPU texture unit. It takes pixel requests for two-plane 10-bit 4:2:0 and 4:2:2 textures, reconstructs Cb and Cr at each luma texel of a 2x2 footprint, converts the texels to RGB and blends them into one RGB pixel. Tiles come from the texture L1 over a 128-bit AXI4 read port into a luma and a chroma cache built from eight SRAM macros, and pixels wait for their tiles in a queue of two register-file macros. The block is implemented in ASAP7 at 1.125 GHz (888.9 ps) at SS as one flat level, `glenboro_tex`, and is placed unchanged in each of the GPU's 48 texture units.

![Routed layout](doc/layout.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`, `integration.rst`, `design_review.rst`, `test.rst`), the RTL in `rtl/`, the macro models in `models/`, the testbench and its reference model in `tb/`, the constraints by mode in `constraints/`, the flow in `flow/` and `flow.mk`, the project's own checks in `scripts/`, and the run records in `runs/`.

## Present layout (run `release_1_4`)

The present RTL and flow are taken through the whole flow and `signoff run --record` on this machine (run `release_1_4`, recorded in `runs/release_1_4.rst`): the RTL of commit `a120cb2`, the flow of commit `036888a` and the testbench of commit `aa87aa0`, 8 threads at every stage. Synthesis, the floorplan, placement and the tree are those of run `release_1_3`, whose inputs are unchanged, and routing and every later stage ran again. The sign-off passed all 29 checks (5 not applicable) with the verdict **SIGNOFF PASS**, and `runs/signoff.csv` is its record. The project's own checks of the final layout passed (layout report, views read-back, shift exception proof, scan shift, four-state simulation, BIST fault campaign). No release pass from a fresh clone has been run on it yet.

Changes since 1.2:

- With four lanes no pixel waits a cycle where the pixel queue first turns from its bypass to reads of its macros: the sequencer registers the residency of every entry that becomes head in the next cycle, an entry arriving at an empty head from the macros among them. The latency test counts every repetition of its two plan patterns and times 12 bursts of each from an idle block.
- The latency test also times a fifth pixel across the drain of four pixels that their fills release together, which tells the queue's read-ahead apart from its removal.
- After the stock repair at global routing, the nets of more than 64 pins are repaired to 40% under the slew limit, since routed wiring on them read up to 1.6 times the estimated slew, and a last setup repair may give flops a faster flavor or size (`flow/grt_flops.tcl`); the flow's dont-use list, which keeps scan flops out of synthesis, keeps every flop out of the platform's own repairs.

## Release 1.2

Release 1.2 is taken from its RTL through the whole flow in one build folder that began empty: the flow inputs up to routing of commit `bd0ec2a`, and the post-route repair of commit `8626871`, which also mends pins over their slew limit (run `release_1_2`, recorded in `runs/release_1_2.rst`). Its first `signoff run --record` passed 28 checks and failed `faults`, whose row `bist_highest_macro` carried a patch that no longer applied to the BIST engine. With that patch rewritten for the present RTL (commit `67e1305`), a second `signoff run --record` on the same layout at commit `8c6c104` passed all 29 checks (5 not applicable) with the verdict **SIGNOFF PASS**, and its figures equal the record's. The project's own checks of the final layout passed (layout report, views read-back, shift exception proof, scan shift, four-state simulation, BIST fault campaign). Release 1.2 is commit `8c6c104`, signed off with **SIGNOFF PASS** under the release bars by one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone (run `release_1_2_clone`, recorded in `runs/release_1_2_clone.rst`): it rebuilt the same layout (routed database equal byte for byte, GDS equal by `strmcmp`), and all six own checks and 30 sign-off checks passed.

Changes since 1.1:

- The memory BIST runs March C- over seven data backgrounds (the all-zero word and the six words whose bit i is bit k of i), 17,998 cycles on an idle block, and detects coupling between two bits of one word, which release 1.1's all-zero and all-one words could not. Each macro's reads are compared beside its read register, and `BIST_STATUS` reports the first failing background. `BIST_CTRL` keeps its one bit, and the new TAP instruction `BIST_MODE` can limit a run to the all-zero background (2,584 cycles). This change was first brought into release 1.1's routed database by the functional ECO `bist_backgrounds`, whose scripts (`eco.mk`, `eco/bist_backgrounds`, `flow/eco_*`) stay in the tree outside the build and CI and run at commit `a7e0309`; release 1.2 takes the change into the RTL and builds the layout by a full run.
- Every resident two-row footprint meets the specification's 24 cycles from request to result, on every read plan. A footprint at a seam used to take a fixed nine-cycle plan and 31 cycles; each pixel is now read in one, two or four cycles, as many as its busiest bank has words to supply, and two cycles are out of the path (the lanes take Cb and Cr straight from the chroma filter's register, and the RGB filter's rounding ends in the result port). Measured by `+test=latency`: 21 cycles on one-cycle plans, 22 on two-cycle plans and 24 on the four-cycle plan (20, 21 and 23 with four lanes).
- The TAP loads `start`, `zero_only` and the instruction on the falling edge of `tap_tck` in the Update state, as IEEE 1149.1 requires, so a run starts while TCK is stopped low after that edge.
- With four lanes, a pixel after two pixels issued back to back no longer waits a cycle: the pixel queue reads one entry ahead of its head registers. The four-lane workload rises from 53% to 59% of its peak.
- `BIST_STATUS` never reads `done` and `running` both set: the engine's run state crosses into `tap_tck` as one Gray-coded state.
- The testbench also runs with `LANES = 4` (`make bench-lanes4`), and the TAP has a unit testbench (`make tap-bench`), both in `make ci`.

## Release 1.1

Release 1.1 is commit `37e6d72`, signed off with **SIGNOFF PASS** under the release bars by one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone (run `release_1_1`, recorded in `runs/release_1_1.rst`). Its layout is that of release 1.0, and it made the BIST's failure path simulated (planted faults in the macro models and `make bist-faults`), the hand-off SDCs stand alone, and the DRC deck judged further window draws (run `drc_seeds`).

## Targets and results

Figures come from the runs named, each recorded in `runs/`. `release_1_4` is the run of the present layout above, read by the layout report and by `signoff` at SS, TT and FF; `bench` is the testbench's `FIGURE` lines through `signoff`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 888.9 ps, no negative slack at SS and FF in four modes | +9.37 ps at SS; met in all four modes at SS, TT and FF | `release_1_4` |
| hold | no negative slack in four modes | +3.07 ps at FF, +6.00 ps at TT, +9.26 ps at SS in all four modes, after 25 threshold-flavor swaps on the routed layout | `release_1_4` |
| slew, capacitance | Liberty's limits (0.32 ns) | met in every mode at SS, TT and FF; worst 293.5 ps at FF | `release_1_4` |
| static IR drop | 2.4% at the workload power (3% at 1.25 times) | 1.38% on VDD and 1.24% on VSS | `release_1_4` |
| DRC, LVS | clean | 0 violations in the judged rules on 82 of 408 windows; LVS clean (0 shorts, 0 of 109,919 nets open); router 0 violations; the kit has no antenna rules | `release_1_4` |
| RTL against netlist, equivalence | registers match | every register and macro input matches the RTL (constant registers that synthesis ties off listed under `[[retimed]]`); equiv passes on 14,391 registers and 884 macro inputs | `release_1_4` |
| sustained workload | at least 55% of peak | 93% (0.469 pixels a cycle with two lanes) | bench `+test=workload` |
| resident latency | at most 24 cycles for every resident two-row footprint | 21 on one-cycle plans, 22 on two-cycle plans, 24 on four-cycle plans (20, 21 and 23 with four lanes) | bench `+test=latency`, `make bench-lanes4` |
| two-row and three-row peak | 100% and 50% of lanes/4 pixels a cycle | 100% and 100% of 0.5 | bench `+test=latency` |
| BIST run | under 30,000 cycles on the final netlist | 17,998 over seven backgrounds (2,584 over the all-zero word alone) on the RTL, the synthesized and the routed netlist, failing or not; every planted fault class reported with its macro and background | bench `+test=bist`, `gatesim` in `release_1_4`, `make bist-faults` |
| cells | about 50,000 planned | 104,716 synthesized, 110,074 routed without taps or fill | `release_1_4` |
| die | 1.4 times wider than tall, 38,650 to 38,800 um2 | 232.848 x 166.320 um, 1.4000, 38,727 um2 | `release_1_4` |
| utilization | 53% within 2 points | 54.85% | `release_1_4` |
| SLVT share | at most 28% of cells | 8.28% | `release_1_4` |
| hold buffers | under 8% of cell area | 1.98% (4,242 buffers) | `release_1_4` |
| clock tree | macro clocks ahead of the registers | clk registers 291.8 to 348.3 ps at SS (spread 56.5 ps); all ten macros 29.2 to 55.8 ps ahead | `release_1_4` |
| scan chains | 16, lengths within 2%, lockups at clock changes | 16 of 894 or 895 flops, 2 lockups; all shift on the routed netlist | `release_1_4` |
| coverage | 90% of lines and branches | 100% and 100% (1,625 lines, 606 branches, two reasoned exclusions) | `release_1_4` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `release_1_4` |
| power | estimate | 67.12 mW at TT on the workload | `release_1_4` |

## State

Closed and kept: setup in all four modes at SS, TT and FF (the flow repairs with a 20 ps margin at the tree and global route, where a last repair may also give flops a faster flavor or size); hold, whose last misses at FF the post-route repair closes by giving cells a slower threshold flavor, and slew, where it gives the driver of a pin over its limit a faster one, both keeping every wire (`flow/eco.tcl`); slew on nets of more than 64 pins, repaired at global route with a wider margin; shift-mode hold on the synchronizer first stages and access registers, whose capture no chain observes (constraint exceptions with a proof from the netlist and chain description, `make check-shift-exceptions`); static IR drop (centred bump phase with 20 bumps and an M8/M9 mesh); the register-by-register match of the netlist to the RTL, with flop names and the ten wrappers' own BIST registers kept through synthesis; the macros' power (leakage left out of the run-time views).

Known limits: a resident two-row footprint on a four-cycle plan takes exactly the specification's 24 cycles, so the path has no cycle to spare; the hand-off SDC names one reference register for all corners, where the sign-off picks one for each, which moved core port slack at SS by about 2 ps in release 1.1; the DRC deck has judged 82 of the 408 windows of the present layout (the sign-off's own draw; the nine draws of run `drc_seeds_1_2` judged 306 windows of release 1.2's layout, not of this one); with four lanes a pixel that reaches the pixel queue in the cycle in which an older entry's word arrives from the queue macros goes through the macros, since the queue appends one entry a cycle, and its result can come one cycle late (2 cycles after the previous result where 1 is allowed, in the queue-drain case of `+test=latency` at an L1 latency of 25, which the bench prints and does not judge).

Deviations to know: the plan's 50,000 cells were an estimate, and the design is twice that; only `LANES = 2` is synthesized and signed off, and `LANES = 4` is simulated by `make bench-lanes4`.

## Tools

The flow needs the machine's OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. An open item stands in `signoff/pending`, a row each with its figure and cause.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the testbench, coverage and the mutation check through `signoff`, the testbench with four lanes, the TAP's unit testbench, the BIST fault campaign, the flow through placement with its constraint and supply checks, the floorplan check, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench runs on the RTL, their coverage, the mutation check |
| `make bench-lanes4` | the testbench's latency, seam, workload and random runs on a copy of the RTL and testbench with `LANES = 4` |
| `make tap-bench` | the TAP's unit testbench: the update edges and captures of `BIST_STATUS` across each change of the engine's run state |
| `make bist-faults` | the BIST fault campaign on the RTL, dealt to one run a thread: every fault class planted in every macro, pairs of failing macros, couplings between two bits of one word, and one fault that March C- cannot see, each checked against `BIST_STATUS` and followed by a passing run and checked pixels |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow into `build/flow/`; each stage runs again only when its inputs change, and `eco` mends the last hold misses after routing by giving cells a slower threshold flavor, which keeps every wire |
| `make check-floorplan` | the placed design and flow settings against the floorplan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | the landing checks above, in order |
| `make views` | GDS, LEF, netlist, SPEF and timing models at SS, TT and FF in functional, shift and capture mode, the constraints of each mode, the pin table and the scan chain description, in `build/views/`; `make views-sdc` writes the four mode SDCs alone, as plain SDC with each clock's reference register and every budget written out |
| `make views-readback` | the views read back as the chip team reads them, placed at the bump phase in R0 and MY and timed against the port budgets; it fails on an SDC that sources a file or calls a procedure |
| `make layout-report`, `make check-final` | the project's layout figures: utilization, ratio, SLVT share, hold buffers, clock arrivals, chains and pins |
| `make check-shift-exceptions` | the proof that the shift-mode exceptions end only on registers whose capture no chain shifts out |
| `make picture` | the floorplan picture above, from the final layout |
| `make signoff` | the flow to GDS, the hand-off views and their read-back, the layout figures, the shift exception proof, the scan shift and four-state simulations, the BIST fault campaign, and `signoff run` on the whole design; detailed routing of the release needs 40 GB, so nothing else large may run beside it; `SIGNOFF_FLAGS=--release` applies the release bars and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
