#!/usr/bin/env python3
# usage: eco_splice.py BEFORE.def ROUTED.def ROUTED_NETS OUT.def
import re
import sys

before_path, routed_path, names_path, output = sys.argv[1:5]


def sections(text):
    found = {}
    for name in ("VIAS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
        if match is None:
            sys.exit(f"eco_splice: no {name} section")
        found[name] = match
    return found


def entries(body):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


with open(before_path) as handle:
    before = handle.read()
with open(routed_path) as handle:
    routed = handle.read()
with open(names_path) as handle:
    names = [line.strip() for line in handle if line.strip()]

before_sections = sections(before)
routed_sections = sections(routed)
before_nets = entries(before_sections["NETS"].group(2))
routed_nets = entries(routed_sections["NETS"].group(2))
before_vias = entries(before_sections["VIAS"].group(2))
routed_vias = entries(routed_sections["VIAS"].group(2))

# the routed nets' entries replace their unwired ones
missing = [n for n in names if n not in routed_nets or n not in before_nets]
if missing:
    sys.exit(f"eco_splice: {len(missing)} routed nets not in both DEFs, for example {missing[:3]}")
unwired = [n for n in names if "ROUTED" not in routed_nets[n]]
if unwired:
    sys.exit(f"eco_splice: {len(unwired)} nets have no wiring after routing, for example {unwired[:3]}")
replace = {n: routed_nets[n] for n in names}
body = before_sections["NETS"].group(2)
pieces = []
position = 0
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
    pieces.append(body[position:match.start()])
    pieces.append(replace.get(match.group(1), match.group(0)))
    position = match.end()
pieces.append(body[position:])
nets_body = "".join(pieces)

# vias that the router made for the routed nets
new_vias = [text for name, text in routed_vias.items() if name not in before_vias]
vias_body = before_sections["VIAS"].group(2) + "".join(v if v.endswith("\n") else v + "\n" for v in new_vias)
via_count = len(before_vias) + len(new_vias)

text = before
vias = before_sections["VIAS"]
nets = before_sections["NETS"]
text = (before[:vias.start()] + f"VIAS {via_count} ;\n" + vias_body + "END VIAS\n" + before[vias.end():nets.start()]
        + f"NETS {nets.group(1)} ;\n" + nets_body + "END NETS\n" + before[nets.end():])
with open(output, "w") as handle:
    handle.write(text)
print(f"eco_splice: {len(names)} nets spliced, {len(new_vias)} vias added")
