# deliberate test bug: the ECO's engine stops after background 5
import pathlib
import sys

path = pathlib.Path("build/eco/bist_backgrounds/source/rtl/memory_bist.sv")
text = path.read_text()
if "LAST_BACKGROUND = 6;" not in text:
    sys.exit("eco_last_background: the patched engine has no LAST_BACKGROUND = 6")
path.write_text(text.replace("LAST_BACKGROUND = 6;", "LAST_BACKGROUND = 5;"))
