run,date,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
synth_first,2026-12-24,e5876b7,synthesis,,,,,,15741,127362,LANES=4; 20327 um2 with macros by Liberty area; 12992 flops; SLVT 14.9%
synth_lanes2,2026-12-24,e5876b7,synthesis,,,,,,13754,111168,LANES=2 variant for the lane decision
