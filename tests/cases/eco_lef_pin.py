# deliberate test bug: one pin of the ECO's abstract moves by one track
import pathlib
import re
import sys

path = pathlib.Path("build/eco/bist_backgrounds/views/glenboro_tex.lef")
text = path.read_text()
match = re.search(r"(PIN axi_rvalid\b.*?RECT\s+)([\d.]+)", text, re.S)
if match is None:
    sys.exit("eco_lef_pin: no RECT of pin axi_rvalid")
moved = f"{float(match.group(2)) + 0.048:.3f}"
path.write_text(text[:match.start(2)] + moved + text[match.end(2):])
