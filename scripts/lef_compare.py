#!/usr/bin/env python3
# usage: lef_compare.py RELEASE.lef ECO.lef
import re
import sys


def abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if size is None or not pins:
        sys.exit(f"lef_compare: {path} has no SIZE or no PIN")
    return size.groups(), pins


release_size, release_pins = abstract(sys.argv[1])
eco_size, eco_pins = abstract(sys.argv[2])
problems = []
if release_size != eco_size:
    problems.append(f"size {eco_size} differs from {release_size}")
for name in sorted(set(release_pins) | set(eco_pins)):
    if release_pins.get(name) != eco_pins.get(name):
        problems.append(f"pin {name} differs")
for problem in problems[:20]:
    print(f"lef_compare: {problem}")
print(f"lef_compare: {len(release_pins)} pins, size {' x '.join(release_size)}, {len(problems)} differences")
sys.exit(1 if problems else 0)
