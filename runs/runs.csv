run,date,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
synth_first,2026-12-24,e5876b7,synthesis,,,,,,15741,127362,LANES=4; 20327 um2 with macros by Liberty area; 12992 flops; SLVT 14.9%
synth_lanes2,2026-12-24,e5876b7,synthesis,,,,,,13754,111168,LANES=2 variant for the lane decision
place_pass1,2026-12-24,b1dc10c,floorplan,,,,,,17459,,die 273.294 x 195.21; utilization 43.2% at floorplan; outline too large
place_pass2,2026-12-24,b1dc10c,detailed placement,-377.9,-680615.6,-13.3,357 tiles 0.25%,,19162,,die 250.992 x 179.28; utilization 55.3%; 58618 supply pins unconnected after placement
place_pass3,2026-12-24,b1dc10c,detailed placement,-389.6,-380228.9,-14.0,357 tiles 0.25%,,19205,161404,die 256.284 x 183.06; utilization 53.13%; timing after global placement at SS; check-flow and check-floorplan pass
place_pass4,2026-12-24,6148321,detailed placement,-84.7,-4718.8,-14.1,,,14704,112342,LANES=2 RTL from a clean build; die 244.566 x 174.69; utilization 47.46% fails the floorplan check; worst rst_n to axi_arvalid
place_pass5,2026-12-24,86a26e1,detailed placement,-58.1,-2883.4,-14.1,,,14682,112375,die 231.714 x 165.51; utilization 52.94%; check-flow and check-floorplan pass; worst scan_en into u_tile_tags at 355.6 ps input budget
place_ci,2026-12-25,3ccda43,detailed placement,-1.6,-0.0,-7.7,,,14103,99115,clean checkout through .ci/run; die 231.714 x 165.51; utilization 51.36%; scan stitched; func mode from the sign-off constraints; hold read at the slow corner only
cts_trial,2026-12-25,3ccda43,clock tree (stopped in hold repair),-273.5,-21514.8,-494.1,,,,,stock tree step without the SDC read again; setup at req_ready and hold at scan_in both port budgets against a built tree
cts_a,2026-12-25,8857870,clock tree,-119.7,-6087.1,10.0,,,,,scan_en timed at speed into the cfg_clk registers; 6135 hold buffers; macro pins on tree nets
cts_b,2026-12-25,8857870,global route,-0.015,,10.0,0,,,108100,scan_en bounded; after the tree -77.3 ps at a queue memory clocked 71 ps late; global route 19.9% used with no overflow
cts_c,2026-12-25,8857870,clock tree,0.1,0.0,8.3,,,,,a clock buffer per macro; macro clocks 2 to 19 ps ahead of the registers; 4397 hold buffers
cts_d,2026-12-25,1431fc5,clock tree,-0.5,-0.6,8.3,,,,,buffer moved by its measured delay; macro clocks 35 to 52 ps ahead; 4129 hold buffers
flow_first,2026-12-25,1431fc5,GDS and sign-off,-4.0,,-232.8,0,0,14771,106233,clean build; routed with 0 violations in 90 min; shift hold on 44 synchronizer inputs; IR drop 3.65% VDD and 5.86% VSS; slew 91 pins
eco_first,2026-12-25,d8ce2a0,post-route repair (stopped),,,,,,,,599 hold and 13 slew buffers placed; the router rerouted the whole block (1243125 violations at 30% of its first pass) and was stopped
ir_grid,2026-12-25,36ce6e3,placement,,,,,,14120,99275,drop estimate 0.78% VDD 0.79% VSS at 65.6 mW on the new outline and M8/M9 mesh (old grid routed: 3.65%/5.86% sign-off)
views_readback,2026-12-25,0a11247,hand-off views,,,,,,,,first-pass views fail 8 items a corner (no TT or scan-mode models; no pin or clock table; supply pins as whole M9 straps; obstructions short of the east edge); rewritten from the flow_first database all items pass at SS TT FF with boundary slack at least 77.9 ps setup and 15.5 ps hold; a LEF without axi_rvalid fails
h_sdc_shift,2026-12-25,1c9c37f,sign-off timing (flow_first layout),-4.0,,2.2,,,,,shift exceptions on the 44 register-port endpoints (request synchronizer first stage and 43 access registers); shift hold -232.8 to +11.3 ps at SS and -157.2 to +2.2 ps at FF; 1216 excepted endpoints; proof passes and fails on its damaged chain description
h_sdc_audit,2026-12-25,e635051,STA on the flow_first layout,,,172.2,,,,,flow.sdc against the four modes: only clk to cfg_clk hold in shift is left out (+287.9 ps SS and +172.2 ps FF on 34 crossings; lockup links over 4.7 ns); flow.sdc unchanged
h_sdc_macro_power,2026-12-25,387e794,sign-off power (flow_first layout),,,,,,,,macro power 21.523 to 20.234 mW and block power 65.582 to 64.293 mW once the run-time macro views drop their 128.9 uW leakage
rtl_match,2026-12-25,b7effcf,synthesis,,,,,,13643,105159,flops kept by name through synthesis; 14646 flops (+1308); rtl check on the synthesized netlist: macro inputs 0 of 884 differ (was 736); registers 0 differ (was 100); 1372 unmatched behind 16 constant tile_tags registers
grt_margin,2026-12-25,81ac054,global route,20.0,0,10.0,0,,,106544,setup margin 20 ps at tree and global route; slew margin 20%; luma_bank_1 tap 338.9 to 312.0 ps (target 304.0)
eco_incremental,2026-12-25,c4122d1,post-route repair (routing stopped at 70% of its first pass),7.1,,2.2,,,,,33 slew buffers and 8 SLVT swaps; 59 nets routed again from 4042 guides; 669 router violations at 30% against 1243125 in eco_first once extraction ran in a session of its own; setup and hold before routing are estimates; stopped at 39.2 GB for lack of memory
release_candidate,2026-12-25,3b7a3cd,GDS and sign-off,met,,-0.02,0,0,15495,109166,fresh clone; make signoff on 8 threads; DRT 105 min 40.0 GB 0 violations; IR 1.23%/1.12%; rtl and equiv pass; hold -0.02 ps at FF on one scan link; post-route repair routing stopped
eco_flavor,2026-12-25,25fd2b7,post-route repair (no routing),7.4,,3.06,,,,,on the routed database of release_candidate; 14 flavor swaps (13 launch flops LVT to RVT; one input buffer); no net routed again; sign-off --only slack on its layout: all items pass; hold +3.06 ps at FF
release_1_0,2026-12-25,416bfb8,GDS and sign-off with the release bars,7.4,,3.06,0,0,15495,109166,fresh clone made at da88e27 and brought forward to 416bfb8 before the post-route repair; 8 threads; 3 h 22 min; DRT 92.7 min 38.8 GiB 0 violations; 14 flavor swaps; SIGNOFF PASS under --release (30 passed; 4 n/a); IR 1.23%/1.12%; power 67.82 mW
bist_faults,2026-12-26,d352055,RTL and hand-built gate-level simulation,,,,,,,,make bist-faults: 54 faulty and 54 passing BIST runs pass (every class in every macro; lowest of two same-cycle failures reported; intra-word coupling undetected as expected); coverage 100%/100% of 1582 lines and 587 branches without the BIST exclusion; mutants 30/30 and 20/20 (mutant 90 killed by +test=bist); damaged input bist_highest_macro caught
drc_seeds,2026-12-26,782261a,sign-off DRC on further window draws,,,,,0,,,signoff --only drc --seed 1 to 13 on the layout of release_1_0 (GDS equal to release_1_1 by strmcmp); 0 violations in judged rules in every draw; 321 of 408 windows judged over fourteen draws (78.7%); 317 of 356 windows mostly outside the macros (89.0%)
release_1_1,2026-12-26,37e6d72,GDS and sign-off with the release bars,7.4,,3.06,0,0,15495,109166,fresh clone made at d8a6bd6 and brought forward to 37e6d72 before the post-route repair; 8 threads; 3 h 23 min; DRT 87.4 min 38.6 GiB 0 violations; GDS equal to release_1_0 (strmcmp); 14 flavor swaps; SIGNOFF PASS under --release (30 passed; 4 n/a); coverage 100%/100% of 1582/587 without BIST exclusion; mutants 30/30 and 20/20; faults 16/16; make bist-faults pass; stand-alone hand-off SDCs read back
eco_route_guides_dropped,2026-12-26,7f07b21,ECO detailed route (stopped),,,,0,,,,3276 nets routed on the routed database with the guides of wired nets dropped; 12387 then 2415 violations; stopped in the third pass by DRT-1231 on descriptors[352]/SE whose net kept its wires; 38.5 GB
eco_route_held_signal,2026-12-26,7ace752,ECO detailed route (stopped),,,,0,1,,,3276 nets routed with every wired signal net held as special wiring; 6191 to 1 violation in six passes; the last (a short with the held clock leaf clknet_leaf_0_clk_regs) stayed; stopped at pass 20; 20 GB
eco_bist_backgrounds,2026-12-26,6b31ea3,ECO GDS and sign-off of the ECO configuration,5.4,,3.20,0,147,15615,,synthesis +123.7 um2; 103 endpoints 24 flops added 14 removed 1289 renamed 1353 cells imported 540 swept; utilization 54.93%; 3395 nets routed with others held (0 violations in 8 passes) and 14 in the slew round; 41 flavor swaps; flow setup and hold from its own extraction; sign-off failed frozen routing lvs parasitics drc equiv rtl gatesim goals (1062 open nets whose pins the import changed; renamed registers not paired); passed slack electrical grid power ir bench coverage mutants crossings; make eco-bist-faults 626 faulty runs pass
eco_route_own_track,2026-12-26,54a05bf,ECO detailed route (stopped),,,,0,94,,,variant with layout-netlist reuse (1249 cells imported) and M2 released only on a new pin's own track (52 nets); 3021 nets routed with others held; 7481 1317 956 240 144 121 104 101 94 violations in nine passes (70 M2 shorts between held and new wiring at new pins); stopped; 24 GB
eco_route_track_neighbours,2026-12-26,0faa7b4,ECO detailed route (stopped),,,,0,36,,,M1 inside new cells (84 nets) and M2 where a new pin has no free track with free neighbours (466 nets); held patches read from DEF; 3436 nets routed; 8239 995 637 61 39 36 36 violations in seven passes; stopped; then routed again in rounds (eco_bist_backgrounds_2)
release_1_2_base,2026-12-26,0faa7b4,fresh clone: release 1.1 build and sign-off with the release bars,7.4,,3.06,0,0,15495,109166,clone made at 8fee817 and brought forward to 0faa7b4 (ECO scripts only) during the base sign-off; 8 threads; to global route 36 min; DRT 95 min 38.6 GiB 32749 3851 2421 59 5 5 0 violations as release_1_1; 14 flavor swaps (hold 3.06 ps); GDS equal to release_1_1 (strmcmp); own checks pass; SIGNOFF PASS under --release (30 passed); stopped before the ECO stages since the ECO scripts were still changing
eco_bist_backgrounds_2,2026-12-26,28ee995,ECO GDS with working sign-off runs (slack design frozen goals lvs),6.42,,3.17,0,,,,exact endpoint compare (112 changed 15995 proved equal); 108 layout nets reused; 1304 cells imported 537 swept; 3436 nets routed in rounds (22 then 0 violations) with 179619 held patches; slew round with setup repair (-171.44 ps before; 29 cells sized; 234 nets; 4 then 0 violations); 2 flavor swaps; signoff --only slack pass (90/90); design pass; frozen fail (3 moved sized cells; 1289 renamed registers as new sinks); goals fail (nets_rerouted 4154; cells_added 2623 and cells_removed 1840 with the renamed registers; cells_moved 3); lvs 7 shorts (3 into new flops' M2); routing 3/8 (corner spacing 179 M2 574 M3 2 M4; 14 shorts); equiv pass; gatesim pass; full sign-off not run
backgrounds_grt,2026-12-27,3def6b1,global route,20.1,,10.0,0,,15663.9,110607,RTL with the BIST's data backgrounds (the ECO's patches taken into rtl/) before the four mends; 6 threads; setup -64.0 ps before the flow's repair at global route and +20.1 ps after (global-route parasitics); utilization 55.06% at global route over the bound of 55.0% and 55.03% projected at placement (check-floorplan fails)
mends_grt,2026-12-27,bd0ec2a,global route,20.0,,10.0,0,,15491.3,109315,RTL with the backgrounds and the four mends (read plans of 1 2 or 4 cycles and two cycles out of the resident path; queue read-ahead; TAP falling-edge update; Gray-coded BIST state); 6 threads; setup -65.5 ps before repair and +20.0 ps after; utilization 54.60% at global route and 54.61% projected at placement; the layout of release_1_2 continues from this database
release_1_2,2026-12-27,8626871,GDS and sign-off with --record,9.67,,3.19,0,0,15491.3,109315,RTL of bd0ec2a (backgrounds and the four mends) from synthesis to routing and the post-route repair of 8626871 (slew by a faster flavor: 11 pins at FF to 0; one hold swap); one build folder begun empty; 6 threads to global route and 8 after; DRT 1 h 55 min 39.0 GiB 0 violations after 7 iterations; utilization 54.60%; own checks 6 of 6 pass; signoff run --record: 28 passed and faults failed (bist_highest_macro's patch no longer applied); SIGNOFF FAIL
release_1_2_signoff,2026-12-27,8c6c104,sign-off with --record on the layout of release_1_2,9.67,,3.19,0,0,15491.3,109315,same build folder and layout as release_1_2 (no flow input changed); signoff run --only faults at 73717c3: 18 of 18 planted faults caught and the pending row to be removed; after its removal signoff run --record: 29 passed (faults 18 of 18) and 5 not applicable; SIGNOFF PASS; the 18 recorded figures equal release_1_2's
drc_seeds_1_2,2026-12-27,8c6c104,DRC window draws on the layout of release_1_2,,,,,0,,,signoff run --only drc --seed 1 to 8 with 2 threads each two at a time; 0 violations in the judged rules in every draw; with the sign-off's own draw 306 of 408 windows (75.0%) and 303 of 356 windows mostly outside macros (85.1%) judged; seeds 3 and 4 stopped once beside detailed routing at 1 GB free memory and run again after it
release_1_2_clone,2026-12-27,8c6c104,fresh clone: GDS and sign-off with the release bars,9.67,,3.19,0,0,15491.3,109315,make signoff SIGNOFF_FLAGS=--release from a fresh clone with an empty build folder; 6 threads to global route (51 min) and 8 after; DRT 2 h 4 min 38.7 GiB 0 violations after 7 iterations with the counts of release_1_2; 3_place.odb and 5_2_route.odb equal byte for byte to release_1_2 and GDS equal by strmcmp; same two post-route swaps; own checks 6 of 6 (626 faulty BIST runs); signoff 30 passed and 4 not applicable incl. record 20 of 20 and faults 18 of 18; SIGNOFF PASS; 5 h 13 min in all
release_1_3,2026-12-27,d0533c4,GDS and sign-off with --record,15.06,,3.04,0,0,15442.6,110047,RTL of a120cb2 (residency registered for an entry arriving at an empty head from the queue macros) and flow of d0533c4 (last setup repair at global route with the flops free); one build folder; 8 threads throughout; first global route -15.8 ps and second +19.71 ps; DRT 1 h 16 min 39.3 GiB 0 violations after 7 iterations; 21 hold swaps and 2 slew swaps after routing with 22 pins still over at FF; utilization 54.82%; own checks 6 of 6 pass; signoff run --record: 27 passed and electrical (slew at FF) and faults (queue_no_read_ahead survives) failed; SIGNOFF FAIL; signoff.csv not committed
grt_slew_wide,2026-12-27,2cd575d,GDS and sign-off with --record,5.77,,3.08,0,0,15565.5,110633,synthesis to the tree kept from release_1_3; slew repair of every net to 40% under the limit at global route: 576 buffers in 342 nets and setup +19.71 to +11.19 ps at global route; DRT 1 h 19 min 40.5 GiB 0 violations after 7 iterations; 18 hold swaps; no pin over its slew limit (worst 271.6 ps at FF); layout report failed on utilization 55.16%; signoff run --record 27 passed with electrical failing on its stale pending row and faults open; figures not committed
release_1_4,2026-12-28,aa87aa0,GDS and sign-off with --record,9.37,,3.07,0,0,15451,110074,synthesis to the tree kept from release_1_3; flow of 036888a (slew repair of 79 nets of more than 64 pins at global route: 27 buffers); testbench of aa87aa0 (queue-drain case); 8 threads; DRT 1 h 15 min 39.5 GiB 0 violations after 7 iterations; 25 hold swaps; utilization 54.85%; worst slew 293.5 ps at FF; own checks 6 of 6; signoff run --record 29 passed; SIGNOFF PASS
