"""Tally the windows that sign-off DRC runs judged and the markers they left.

Each argument is the --out folder of a `signoff run --only drc`. A window is
found from its clip: the shapes of the clipped layers lie within one tile of
the die's grid and its halo of under a micron, and within no other.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
# layers that the clip cuts at the window and its halo; cells and long wires
# reach beyond it
CLIP_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]
HALO_UM = 1.0


def fail(message):
    print(f"drc_windows: FAIL: {message}")
    sys.exit(1)


def read_window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    clip = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            die = box
        elif (info.layer, info.datatype) in CLIP_LAYERS:
            clip += box
    if die is None or clip.empty():
        fail(f"{path} has no die boundary or no clipped layer")
    return die, clip


def tile(low, high, origin, pitch, count):
    fits = [index for index in range(count)
            if low >= origin + index * pitch - HALO_UM and high <= origin + (index + 1) * pitch + HALO_UM]
    return fits[0] if len(fits) == 1 else None


def judged_windows(folder):
    drc = os.path.join(folder, "drc")
    paths = glob.glob(os.path.join(drc, "window*.gds"))
    if not paths:
        fail(f"{drc} holds no window*.gds")
    tiles = set()
    grid = None
    for path in sorted(paths, key=lambda name: int(re.findall(r"window(\d+)", name)[-1])):
        log = path[:-4] + ".log"
        if not os.path.exists(log) or "DECK FINISHED" not in open(log).read():
            fail(f"{log} does not say that the deck finished")
        die, clip = read_window(path)
        columns = math.ceil(die.width() / WINDOW_UM)
        rows = math.ceil(die.height() / WINDOW_UM)
        width = die.width() / columns
        height = die.height() / rows
        column = tile(clip.left, clip.right, die.left, width, columns)
        row = tile(clip.bottom, clip.top, die.bottom, height, rows)
        if column is None or row is None:
            fail(f"{path}: clipped shapes {clip} cover no single tile")
        grid = (columns, rows, die.width(), die.height())
        tiles.add((column, row))
    if len(tiles) != len(paths):
        fail(f"{folder}: {len(paths)} windows fall on only {len(tiles)} tiles")
    return grid, tiles


def markers(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        fail(f"{report} is missing")
    checks = json.load(open(report))["checks"]
    if "drc" not in checks:
        fail(f"{report} has no drc check")
    check = checks["drc"]
    figures = check.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        fail(f"{report} gives no drc_violations or drc_stock_markers")
    return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    units = None
    boxes = []
    for line in open(def_path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif len(words) > 2 and words[0] == "-" and words[2] in sizes:
            if units is None or "(" not in words:
                fail(f"{def_path}: cannot place {words[1]}")
            at = words.index("(")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            width, height = sizes[words[2]]
            if words[at + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        fail(f"{def_path} places none of the macros {sorted(sizes)}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--json", help="write the windows of every run here")
    parser.add_argument("--def", dest="def_path", help="the final DEF, to count the windows that lie mostly over macros apart")
    parser.add_argument("--lef", nargs="*", default=[], help="the macros' LEF, for their sizes")
    parser.add_argument("--map", action="store_true", help="print the die's windows, north up: the number of runs that judged each, . for none")
    arguments = parser.parse_args()

    union = set()
    grids = set()
    runs = {}
    for folder in arguments.folders:
        grid, tiles = judged_windows(folder)
        status, violations, stock = markers(folder)
        grids.add(grid)
        new = len(tiles - union)
        union |= tiles
        runs[folder] = sorted(tiles)
        print(f"{folder}: drc {status}, {len(tiles)} windows ({new} not judged before), "
              f"{violations} violations, {stock} stock markers")
    if len(grids) != 1:
        fail(f"the runs cut the die differently: {sorted(grids)}")
    columns, rows, *die_size = grids.pop()
    total = columns * rows
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}% of the die)")
    if arguments.def_path:
        boxes = macro_boxes(arguments.def_path, arguments.lef)
        width = die_size[0] / columns
        height = die_size[1] / rows
        open_tiles = set()
        for column in range(columns):
            for row in range(rows):
                left, bottom = column * width, row * height
                covered = sum(max(0.0, min(box[2], left + width) - max(box[0], left)) *
                              max(0.0, min(box[3], bottom + height) - max(box[1], bottom)) for box in boxes)
                if covered < 0.5 * width * height:
                    open_tiles.add((column, row))
        print(f"{len(boxes)} macros; windows less than half under macros: {len(union & open_tiles)} of "
              f"{len(open_tiles)} judged ({100.0 * len(union & open_tiles) / len(open_tiles):.1f}%)")
    if arguments.map:
        for row in reversed(range(rows)):
            line = ""
            for column in range(columns):
                count = sum((column, row) in map(tuple, tiles) for tiles in runs.values())
                line += "." if count == 0 else (str(count) if count < 10 else "+")
            print(line)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"columns": columns, "rows": rows, "runs": runs}, handle, indent=1)


if __name__ == "__main__":
    main()
