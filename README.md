# Glenboro-TEX

Glenboro-TEX is the YCbCr sampler of a GPU texture unit. It takes pixel requests for two-plane 10-bit 4:2:0 and 4:2:2 textures, reconstructs Cb and Cr at each luma texel of a 2x2 footprint, converts the texels to RGB and blends them into one RGB pixel. Tiles come from the texture L1 over a 128-bit AXI4 read port into a luma and a chroma cache built from eight SRAM macros, and pixels wait for their tiles in a queue of two register-file macros. The block is implemented in ASAP7 at 1.125 GHz (888.9 ps) at SS as one flat level, `glenboro_tex`, and is placed unchanged in each of the GPU's 48 texture units.

![Routed layout](doc/layout.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), the RTL in `rtl/`, the macro models in `models/`, the testbench and its reference model in `tb/`, the constraints by mode in `constraints/`, the flow in `flow/` and `flow.mk`, the project's own checks in `scripts/`, and the run records in `runs/`.

## Targets and results

Figures come from the runs named, each recorded in `runs/`. `flow_first` is the first full pass, `make signoff` from an empty build folder with the RTL of commit `6da1d0c` and the flow of commit `1431fc5`, read by the layout report and by `signoff` at SS, TT and FF. `bench` is the testbench's `FIGURE` lines through `signoff`. The block is not signed off, and its misses stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 888.9 ps, no negative slack at SS and FF in four modes | -4.0 ps at SS in func, capture and bist (one path), +134.2 ps at TT, +195.8 ps at FF; shift +623.1 ps | `flow_first` |
| hold | no negative slack in four modes | +2.2 ps worst in func, capture and bist; -232.8 ps at SS in shift on 44 synchronizer inputs | `flow_first` |
| slew | Liberty's 0.32 ns | 91 pins over at SS, worst 0.358 ns | `flow_first` |
| static IR drop | 2.4% at the workload power | 3.65% on VDD, 5.86% on VSS | `flow_first` |
| DRC, LVS, antennas | clean | 0 violations, clean, 0 violations | `flow_first` |
| sustained workload | at least 55% of peak | 93% (0.469 pixels a cycle with two lanes) | bench `+test=workload` |
| resident latency | at most 24 cycles | 23 | bench `+test=latency` |
| two-row and three-row peak | lanes/4 pixels a cycle | 100% and 100% of 0.5 | bench `+test=latency` |
| BIST run | under 30,000 cycles on the final netlist | 2,582 on the RTL, the synthesized and the routed netlist | bench `+test=bist`, `gatesim` in `flow_first` |
| cells | about 50,000 planned | 101,453 synthesized, 106,233 routed without taps or fill | `flow_first` |
| die | 1.4 times wider than tall | 231.714 x 165.510 um, 1.4000 | `flow_first` |
| utilization | 53% | 53.54% | `flow_first` |
| SLVT share | at most 28% of cells | 7.49% | `flow_first` |
| hold buffers | under 8% of cell area | 2.12% (4,335 buffers) | `flow_first` |
| clock tree | macro clocks ahead of the registers | clk registers 294.6 to 333.9 ps at SS (spread 39.3 ps); macros 30.6 to 54.9 ps ahead, one 10.9 ps | `flow_first` |
| scan chains | 16, lengths within 2%, lockups at clock changes | 16 of 828 or 829 flops, 2 lockups, all shift on the routed netlist | `flow_first` |
| coverage | 90% of lines and branches | 100% and 100% | `flow_first`, `runs/coverage.rst` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `flow_first` |
| power | estimate | 65.6 mW on the workload at SS, macros at their specified figures | `flow_first` |

## State

The RTL is frozen (see the section on RTL freeze in the specification). The first full pass routed the block with no violation and produced GDS, and the whole sign-off ran in all four modes at SS, TT and FF. It passed every check of function, logic, layout and the decks except those listed in `signoff/pending`: setup by 4 ps on one path, hold in shift mode on the synchronizers' first stages, slew on 13 drivers, static IR drop along the south edge, and the register matching between the RTL and the netlist. The post-route repair for the first three (`make eco`, `flow/eco.tcl`) places its buffers, but its detailed routing rerouted the whole block in its trial and was stopped (`runs/eco_first.rst`). The drop needs a change of the grid at the floorplan. The design is not signed off.

Deviations to know: the plan's 50,000 cells were an estimate, and the design is twice that; synthesis merges the ten BIST register sets at the macros into one; the testbench runs only the block's own `LANES = 2`, since a bench may not override parameters. The outline was fixed from the placed area, so utilization is 53.54%; 232.848 x 166.320 um would give 53% with the routed area.

## Tools

The flow needs the machine's OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Open items stand in `signoff/pending`.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the testbench, coverage and the mutation check through `signoff`, the flow through placement with its constraint and supply checks, the floorplan check, and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench runs on the RTL, their coverage, the mutation check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow into `build/flow/`; each stage runs again only when its inputs change, and `eco` repairs what is left after routing and reroutes only the nets that it changes |
| `make check-floorplan` | the placed design and flow settings against the floorplan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | the landing checks above, in order |
| `make views` | GDS, LEF, netlist, SPEF and timing models at SS, TT and FF in functional, shift and capture mode, the constraints of each mode, the pin table and the scan chain description, in `build/views/` |
| `make views-readback` | the views read back as the chip team reads them, placed at the bump phase in R0 and MY and timed against the port budgets |
| `make layout-report`, `make check-final` | the project's layout figures: utilization, ratio, SLVT share, hold buffers, clock arrivals, chains and pins |
| `make check-shift-exceptions` | the proof that the shift-mode exceptions end only on registers whose capture no chain shifts out |
| `make picture` | the floorplan picture above, from the final layout |
| `make signoff` | the flow to GDS, the hand-off views and their read-back, the layout figures, the shift exception proof, the scan shift and four-state simulations, and `signoff run` on the whole design (about 3 hours on 8 threads; detailed routing needs 40 GB, so nothing else large may run beside it) |
