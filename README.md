# Glenboro-TEX

Glenboro-TEX is the YCbCr sampler of a GPU texture unit. It takes pixel requests for two-plane 10-bit 4:2:0 and 4:2:2 textures, reconstructs Cb and Cr at each luma texel of a 2x2 footprint, converts the texels to RGB and blends them into one RGB pixel. Tiles come from the texture L1 over a 128-bit AXI4 read port into a luma and a chroma cache built from eight SRAM macros, and pixels wait for their tiles in a queue of two register-file macros. The block is implemented in ASAP7 at 1.125 GHz (888.9 ps) at SS as one flat level, `glenboro_tex`, and is placed unchanged in each of the GPU's 48 texture units.

![Placed layout](doc/layout.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), the RTL in `rtl/`, the macro models in `models/`, the testbench and its reference model in `tb/`, the constraints by mode in `constraints/`, the flow in `flow/` and `flow.mk`, the project's own checks in `scripts/`, and the run records in `runs/`.

## Targets and results

Figures come from the runs named, each recorded in `runs/`. `bench` is `make bench` (the testbench's `FIGURE` lines through `signoff`), and `place_ci` the placement of a clean checkout by `.ci/run` at commit `3ccda43`, read with each mode's constraints and placement parasitics at SS. Nothing is routed yet, so no figure is signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock at SS, placed | 888.9 ps, WNS no worse than -45 ps | -1.6 ps in func, bist and capture; shift +654 ps | `place_ci`, `3ccda43` |
| sustained workload | at least 55% of peak | 93% (0.469 pixels a cycle with two lanes) | bench `+test=workload`, `3ccda43` |
| resident latency | at most 24 cycles | 23 | bench `+test=latency`, `3ccda43` |
| two-row and three-row peak | lanes/4 pixels a cycle | 100% and 100% of 0.5 | bench `+test=latency`, `3ccda43` |
| BIST run | under 30,000 cycles | 2,582 | bench `+test=bist`, `3ccda43` |
| cells | about 50,000 planned | 127,362 with four lanes and 111,168 with two at first synthesis; 99,115 placed with two | `synth_first`, `place_ci` |
| die | 1.4 times wider than tall | 231.714 x 165.510 um, 1.4000 | `place_ci` |
| utilization | 53% | 51.36% (band of 2 points) | `place_ci` |
| SLVT share | at most 28% | 7.4% | `place_ci` |
| scan chains | 16, lengths within 2% | 16 of 828 or 829 flops, 2 lockups, all shift on the placed netlist | `runs/scan_chains.rst` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `make mutants`, `3ccda43` |
| hold buffers | under 8% of cell area | not measured, no clock tree | |
| static IR drop | 2.4% at the workload power | not run | |
| sign-off in four modes at SS and FF | clean | not run | |

## State

Closed: the specification and review table, the reference model, the full RTL with `LANES = 2` (two lanes came nearer the planned size than four), the testbench with its twelve runs passing, the mutation check, the constraints of the four modes, and the flow through placement with the scan chains stitched, which meets the placement timing bar. `make ci` passes on a clean checkout in 26 minutes.

Open, each with its figure in `signoff/pending`: the clock tree, routing, GDS and the whole sign-off in all four modes at SS and FF, power and IR drop, gate-level runs, equivalence and crossings, and coverage. The design is not signed off. The RTL is not frozen.

Deviations to know: the plan's 50,000 cells were an estimate, and the design is twice that; synthesis merges the ten BIST register sets at the macros into one; the testbench runs only the block's own `LANES = 2`, since a bench may not override parameters.

## Tools

The flow needs the machine's OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Open items stand in `signoff/pending`.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the testbench and the mutation check through `signoff`, the flow through placement with its constraint and supply checks, the floorplan check, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL (`signoff --only lock,design,bench`) |
| `make mutants` | the mutation check |
| `make synth`, `make floorplan`, `make place` | the flow, into `build/flow/` |
| `make check-floorplan` | the placed design and flow settings against the floorplan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | all of the above in order |
