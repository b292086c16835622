include = "signoff/glenboro_tex.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/glenboro_tex/base/1_2_yosys.v"
odb = "build/flow/results/asap7/glenboro_tex/base/6_final.odb"
gds = "build/flow/results/asap7/glenboro_tex/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/glenboro_tex.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/glenboro_tex.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/glenboro_tex.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/glenboro_tex.sdc"]

# run-time copy of the kit view without internal power, so that each macro
# draws exactly its specified power
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "build/flow/macros/fakeram_256x64.lib", typical = "build/flow/macros/fakeram_256x64.lib", fast = "build/flow/macros/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

# run-time copy of the kit view without internal power, so that each macro
# draws exactly its specified power
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "build/flow/macros/fakeram7_128x64.lib", typical = "build/flow/macros/fakeram7_128x64.lib", fast = "build/flow/macros/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

# run-time copy of the kit view without internal power, so that each macro
# draws exactly its specified power
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/flow/macros/fakeregfile_64x64.lib", typical = "build/flow/macros/fakeregfile_64x64.lib", fast = "build/flow/macros/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# scan flops and chains are added after synthesis; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after global placement"

# bumps of the fixed phase whose whole 16 um pad lies on the die, from
# tclsh scripts/bump_sources.tcl 231.714 165.51
[power]
sources.VDD = [["M9", 21.0, 18.0], ["M9", 21.0, 24.0], ["M9", 21.0, 30.0], ["M9", 21.0, 114.0], ["M9", 21.0, 120.0], ["M9", 21.0, 126.0], ["M9", 69.0, 66.0], ["M9", 69.0, 72.0], ["M9", 69.0, 78.0], ["M9", 117.0, 18.0], ["M9", 117.0, 24.0], ["M9", 117.0, 30.0], ["M9", 117.0, 114.0], ["M9", 117.0, 120.0], ["M9", 117.0, 126.0], ["M9", 165.0, 66.0], ["M9", 165.0, 72.0], ["M9", 165.0, 78.0], ["M9", 213.0, 18.0], ["M9", 213.0, 24.0], ["M9", 213.0, 30.0], ["M9", 213.0, 114.0], ["M9", 213.0, 120.0], ["M9", 213.0, 126.0]]
sources.VSS = [["M9", 27.0, 66.0], ["M9", 27.0, 72.0], ["M9", 27.0, 78.0], ["M9", 75.0, 18.0], ["M9", 75.0, 24.0], ["M9", 75.0, 30.0], ["M9", 75.0, 114.0], ["M9", 75.0, 120.0], ["M9", 75.0, 126.0], ["M9", 123.0, 66.0], ["M9", 123.0, 72.0], ["M9", 123.0, 78.0], ["M9", 171.0, 18.0], ["M9", 171.0, 24.0], ["M9", 171.0, 30.0], ["M9", 171.0, 114.0], ["M9", 171.0, 120.0], ["M9", 171.0, 126.0], ["M9", 219.0, 66.0], ["M9", 219.0, 72.0], ["M9", 219.0, 78.0]]

# the project's own checks, each failing on its damaged input
[[fault]]
name = "macro_overlap"
build = "openroad -no_init -exit tests/cases/macro_overlap.tcl"
command = "make check-flow"
says = "overlap"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "open_supply"
build = "openroad -no_init -exit tests/cases/open_supply.tcl"
command = "make check-flow"
says = "supply pins are not connected"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "die_ratio"
build = "openroad -no_init -exit tests/cases/die_ratio.tcl"
command = "make check-floorplan"
says = "die ratio"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "low_utilization"
build = "openroad -no_init -exit tests/cases/low_utilization.tcl"
command = "make check-floorplan"
says = "utilization"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "cell_in_halo"
build = "openroad -no_init -exit tests/cases/cell_in_halo.tcl"
command = "make check-floorplan"
says = "cells in macro halos"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "macro_orientation"
build = "openroad -no_init -exit tests/cases/macro_orientation.tcl"
command = "make check-floorplan"
says = "not MY"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "pin_order"
build = "openroad -no_init -exit tests/cases/pin_order.tcl"
command = "make check-floorplan"
says = "out of order"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
patch = "tests/cases/unmatched_constraint.patch"
command = "make check-flow"
says = "match nothing"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
patch = "tests/cases/unconstrained_endpoint.patch"
command = "make check-flow"
says = "unconstrained endpoints"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
patch = "tests/cases/top_layer_m8.patch"
command = "make check-floorplan"
says = "MAX_ROUTING_LAYER is M8"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb"]

[[fault]]
name = "scan_broken_link"
build = "openroad -no_init -exit tests/cases/scan_broken_link.tcl"
command = "python3 scripts/scan_shift.py --chains build/flow/results/asap7/glenboro_tex/base/scan_chains.json --odb build/flow/results/asap7/glenboro_tex/base/3_place.odb --work build/scan_fault"
says = "bits wrong"
needs = ["build/flow/results/asap7/glenboro_tex/base/3_place.odb", "build/flow/results/asap7/glenboro_tex/base/scan_chains.json"]

[[fault]]
patch = "tests/cases/four_state_result_valid_reset.patch"
command = "make four-state"
says = "four_state: FAIL"

# scan lockup latches between clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to another"
