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
