# Glenboro-TEX

Glenboro-TEX is the YCbCr sampler of a GPU texture unit. It takes pixel requests for two-plane 10-bit 4:2:0 and 4:2:2 textures, reconstructs Cb and Cr at each luma texel of a 2x2 footprint, converts the texels to RGB and blends them into one RGB pixel. Tiles come from the texture L1 over a 128-bit AXI4 read port into a luma and a chroma cache built from eight SRAM macros, and pixels wait for their tiles in a queue of two register-file macros. The block is implemented in ASAP7 at 1.125 GHz (888.9 ps) at SS as one flat level, `glenboro_tex`, and is placed unchanged in each of the GPU's 48 texture units.

![Routed layout](doc/layout.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), the RTL in `rtl/`, the macro models in `models/`, the testbench and its reference model in `tb/`, the constraints by mode in `constraints/`, the flow in `flow/` and `flow.mk`, the project's own checks in `scripts/`, and the run records in `runs/`.

## Release 1.2, in progress

Release 1.2 changes the memory BIST by a functional ECO on the routed layout of release 1.1. March C- with all-zero and all-one words could not detect coupling between two bits of one word, the limit that the test document stated and the fault campaign showed. The engine now runs March C- over seven data backgrounds (the all-zero word and the six words whose bit i is bit k of i), 17,998 cycles on an idle block, compares each macro's reads next to its read register, and reports the first failing background. `BIST_CTRL` keeps its one bit; the new TAP instruction `BIST_MODE` can limit a run to the all-zero background. The released RTL, testbench and flow stay as they are: the change is two patches in `eco/bist_backgrounds`, and `make eco-finish` brings it into release 1.1's routed database cell by cell, keeping the outline, pins, power grid and clock tree (`doc/specification.rst`, section on the ECO). `signoff/glenboro_tex_bist_backgrounds.toml` is its sign-off configuration, with a frozen table and its own bounds.

Release 1.2 is not signed off, and release 1.1 stays the signed-off release. The ECO's first run `eco_bist_backgrounds` (`runs/eco_bist_backgrounds.rst`) brought the patched netlist into the layout with 1,353 imported cells and +119.8 um2 (budget 145 um2, utilization 54.93%), routed 3,395 nets with every other net held, and passed timing, slew, grid, IR, power, bench, coverage, mutants and crossings in the sign-off of `signoff/glenboro_tex_bist_backgrounds.toml`; it failed on 1,062 nets that kept wires not reaching a pin that the import added, on renamed registers that equiv and rtl could not pair, on spacing markers where the new routing met held wiring, and on `+test=bist` of the final netlist, which read `BIST_MODE` back as 0. The second run `eco_bist_backgrounds_2` found and fixed the causes: the plan's random patterns had missed the TAP's changed capture, which occurs in about one state in 512 (the plan now counts an endpoint that reaches an added or removed register as changed and proves every other one equal by ABC's SAT sweep; gatesim on its imported netlist passes 24 of 24 items); the held wiring lacked the router's 179,619 patches; nets that lost a load kept their pads. It reuses 108 layout nets that the new cones compute already (1,304 cells imported), routes every net whose pins change, and routes its 3,436 nets in rounds (22 violations beside held wiring after the first, 0 after their 31 nets were routed again). Its final layout has +6.42 ps of setup at SS and +3.17 ps of hold at FF in the sign-off's timing (90 of 90 items), and has not been through the full sign-off: working runs of single checks show equiv passing with the renamed registers and gatesim passing on the final netlist (`+test=bist` included), 7 shorts in LVS (three into new flops, where held M2 over a new cell stayed), 755 corner-spacing markers in the routing check on wiring that the scratch router reported clean, cause not yet found, 3 start cells moved by the slew round's legalizer, and the 1,289 renamed registers counted as added and removed cells in the frozen figures. Each item stands in `signoff/pending` with its cause. The goal of 3,500 nets routed again, set from a plan that did not count the nets whose pins the change alters, is below the about 3,600 nets that the import itself touches, and stays as set. A release pass from a fresh clone (`release_1_2_base` in `runs/runs.csv`) rebuilt release 1.1 with a GDS equal to it object for object and gave SIGNOFF PASS under the release bars for `glenboro_tex`; it was stopped before the ECO, whose scripts were still changing.

## Release 1.1

Release 1.1 is commit `37e6d72`. Its layout was built by one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone on 8 threads in 3 h 23 min (run `release_1_1`, recorded in `runs/release_1_1.rst`; the clone was made at `d8a6bd6`, routed, and brought forward to `37e6d72` before the post-route repair, since no input of the stages up to routing differs between the two). The `signoff` command's verdict under the release bars is **SIGNOFF PASS** (30 checks passed, 4 not applicable, nothing open). Only that verdict counts as signed off. The layout is that of release 1.0 (`416bfb8`, run `release_1_0`): the GDS files are equal object for object, and every recorded figure is unchanged.

Changes since 1.0:

- The BIST's failure path is simulated. The macro models take planted faults, `+test=bist` plants one in each macro and a pair that fail in one cycle, and `make bist-faults` plants every class in every macro and one that March C- cannot see (run `bist_faults`). Coverage keeps 100% without its BIST exclusion, and the control mutants rise from 19 of 20 to 20 of 20.
- The hand-off SDCs stand alone: `make views-sdc` writes them as plain SDC with each clock's reference register and every budget written out, and `make views-readback` fails on one that sources a file or calls a procedure.
- The sign-off's DRC ran on thirteen more window draws of the release layout, with no marker in a judged rule, and fourteen draws together judged 79% of the die's windows and 89% of those mostly outside the macros (run `drc_seeds`).
- The release record gives each mode's worst setup and hold path at SS and FF.

## Targets and results

Figures come from the runs named, each recorded in `runs/`. `release_1_1` is the release pass above (commit `37e6d72`), read by the layout report and by `signoff` at SS, TT and FF; `bench` is the testbench's `FIGURE` lines through `signoff`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 888.9 ps, no negative slack at SS and FF in four modes | +7.4 ps at SS; met in all four modes at SS, TT and FF | `release_1_1` |
| hold | no negative slack in four modes | +3.06 ps at FF, +6.6 ps at TT, +12.4 ps at SS in all four modes, after 14 threshold-flavor swaps on the routed layout | `release_1_1` |
| slew, capacitance | Liberty's limits (0.32 ns) | no pin over at SS, TT and FF | `release_1_1` |
| static IR drop | 2.4% at the workload power (3% at 1.25 times) | 1.23% on VDD and 1.12% on VSS (1.54% and 1.40% at 1.25 times) | `release_1_1` |
| DRC, LVS | clean | 0 violations, clean; router 0 violations; the kit has no antenna rules; 0 violations in 321 of 408 windows over fourteen draws of the deck's windows | `release_1_1`, `drc_seeds` |
| RTL against netlist, equivalence | registers match | every register and macro input matches the RTL (16 constant registers that synthesis ties off listed under `[[retimed]]`); equiv passes | `release_1_1` |
| sustained workload | at least 55% of peak | 93% (0.469 pixels a cycle with two lanes) | bench `+test=workload` |
| resident latency | at most 24 cycles | 23 | bench `+test=latency` |
| two-row and three-row peak | 100% and 50% of lanes/4 pixels a cycle | 100% and 100% of 0.5 | bench `+test=latency` |
| BIST run | under 30,000 cycles on the final netlist | 2,582 on the RTL, the synthesized and the routed netlist, failing or not; every planted fault class reported with its macro | bench `+test=bist`, `gatesim` in `release_1_1`, `bist_faults` |
| cells | about 50,000 planned | 105,169 synthesized, 109,166 routed without taps or fill | `release_1_1` |
| die | 1.4 times wider than tall, 38,650 to 38,800 um2 | 232.848 x 166.320 um, 1.4000, 38,727 um2 | `release_1_1` |
| utilization | 53% within 2 points | 54.61% | `release_1_1` |
| SLVT share | at most 28% of cells | 10.21% | `release_1_1` |
| hold buffers | under 8% of cell area | 2.05% (4,358 buffers) | `release_1_1` |
| clock tree | macro clocks ahead of the registers | clk registers 293.8 to 356.1 ps at SS (spread 62.3 ps); all ten macros 34.6 to 66.9 ps ahead | `release_1_1` |
| scan chains | 16, lengths within 2%, lockups at clock changes | 16 of 907 or 908 flops, 2 lockups; all shift on the routed netlist | `release_1_1` |
| coverage | 90% of lines and branches | 100% and 100% (no exclusion for the BIST) | `release_1_1`, `runs/coverage.rst` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `release_1_1` |
| power | estimate | 67.82 mW at TT on the workload, of which the macros 20.24 mW | `release_1_1` |

## State

Release 1.1 adds no change to the layout. Closed in release 1.0 and kept: setup in all four modes at SS, TT and FF (the flow repairs with a 20 ps margin at the tree and global route); hold, whose last 0.02 ps at FF on one scan link the post-route repair closes by giving 13 launching flops and one input buffer a slower threshold flavor, which keeps every wire (`flow/eco.tcl`, runs `eco_flavor`, `release_1_0` and `release_1_1`); shift-mode hold on the synchronizer first stages and access registers, whose capture no chain observes (constraint exceptions with a proof from the netlist and chain description, `make check-shift-exceptions`); slew; static IR drop (new outline, centred bump phase with 20 bumps and an M8/M9 mesh); the register-by-register match of the netlist to the RTL, with flop names and the ten wrappers' own BIST registers kept through synthesis; the macros' power (leakage left out of the run-time views); `u_luma_bank_1`'s clock tap.

Release 1.1 has nothing open; `signoff/pending` holds only the items of the ECO of release 1.2 above. Known limits of release 1.1: March C- with all-zero and all-one words does not detect faults between bits of one word (`doc/test.rst`); 87 of the 408 DRC windows, 39 of them mostly outside the macros, have not been judged by the deck in any draw (`runs/drc_seeds.rst`); the hand-off SDC names one reference register for all corners, where the sign-off picks one for each, which moves core port slack at SS by about 2 ps. Earlier, the pass `release_candidate` (commit `3b7a3cd`) missed hold by 0.02 ps; its post-route repair added buffers and routed their nets again, and the detailed router, started on the routed database in a new session, marked about a thousand violations in wiring it had not touched. The ECO of release 1.2 found the cause: the router rips up every wired net that a new route meets, including nets that it was not asked to route, which then have neither guides nor pin access and stay in violation or stop the router (DRT-1231). The ECO's routing holds every other net as special wiring in a scratch design and routes only its own nets (`runs/eco_bist_backgrounds.rst`).

Deviations to know: the plan's 50,000 cells were an estimate, and the design is twice that; the testbench runs only the block's own `LANES = 2`, since a bench may not override parameters, and only that configuration is verified and signed off.

## Tools

The flow needs the machine's OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. An open item stands in `signoff/pending`, a row each with its figure and cause; at release 1.1 there was none, and the rows there now are those of the ECO of release 1.2.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the testbench, coverage and the mutation check through `signoff`, the BIST fault campaign, the same function checks of the ECO's patched copy, the flow through placement with its constraint and supply checks, the floorplan check, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench runs on the RTL, their coverage, the mutation check |
| `make bist-faults` | the BIST fault campaign on the RTL: every fault class planted in every macro, pairs of failing macros and one fault that March C- cannot see, each checked against `BIST_STATUS` and followed by a passing run and checked pixels |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow into `build/flow/`; each stage runs again only when its inputs change, and `eco` mends the last hold misses after routing by giving cells a slower threshold flavor, which keeps every wire |
| `make check-floorplan` | the placed design and flow settings against the floorplan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | the landing checks above, in order |
| `make views` | GDS, LEF, netlist, SPEF and timing models at SS, TT and FF in functional, shift and capture mode, the constraints of each mode, the pin table and the scan chain description, in `build/views/`; `make views-sdc` writes the four mode SDCs alone, as plain SDC with each clock's reference register and every budget written out |
| `make views-readback` | the views read back as the chip team reads them, placed at the bump phase in R0 and MY and timed against the port budgets; it fails on an SDC that sources a file or calls a procedure |
| `make layout-report`, `make check-final` | the project's layout figures: utilization, ratio, SLVT share, hold buffers, clock arrivals, chains and pins |
| `make check-shift-exceptions` | the proof that the shift-mode exceptions end only on registers whose capture no chain shifts out |
| `make picture` | the floorplan picture above, from the final layout |
| `make eco-source`, `eco-synth`, `eco-import`, `eco-place`, `eco-route`, `eco-merge`, `eco-slew`, `eco-repair`, `eco-finish` | the ECO `bist_backgrounds` into `build/eco/bist_backgrounds/`: the patched copy, its synthesis, the import of the changed cones into release 1.1's routed database, placement, routing with every other net held, read-back, slew and timing repair after routing, and GDS; each step runs again only when its inputs change |
| `make eco-function`, `eco-bist-faults`, `eco-four-state` | the testbench, coverage and mutants of the patched copy through `signoff`, its BIST fault campaign (dealt to one run a thread) and its four-state simulation |
| `make eco-views`, `eco-views-readback`, `eco-lef-compare`, `eco-check-final`, `eco-check-shift-exceptions`, `eco-scan-sim-final`, `eco-frozen` | the ECO's hand-off views and their read-back, its abstract against release 1.1's, its layout figures, shift exception proof and scan shift, and its frozen table against the import's report |
| `make signoff` | the flow to GDS, the hand-off views and their read-back, the layout figures, the shift exception proof, the scan shift and four-state simulations, the BIST fault campaign, and `signoff run` on the whole design, then the ECO to GDS with its own checks and `signoff run` of its configuration (`make eco-signoff`); detailed routing of the release needs 40 GB, so nothing else large may run beside it; `SIGNOFF_FLAGS=--release` applies the release bars and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
