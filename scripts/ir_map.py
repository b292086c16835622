#!/usr/bin/env python3
"""Drop map of a supply net: the worst drop in each 2 um bin, as a PNG.

usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V DIE_WIDTH DIE_HEIGHT OUT_PNG
"""
import csv
import struct
import sys
import zlib

if len(sys.argv) != 7:
    sys.exit(__doc__.strip())
path, net, supply, width, height, out = sys.argv[1:]
supply, width, height = float(supply), float(width), float(height)
step = 2.0
columns, rows = int(width / step) + 1, int(height / step) + 1
worst = [[None] * columns for _ in range(rows)]
count = 0
with open(path) as table:
    reader = csv.reader(table)
    header = next(reader)
    if header[-3:] != ["X location", "Y location", "Voltage"]:
        sys.exit(f"ir_map: unexpected header {header}")
    for fields in reader:
        x, y, volts = float(fields[-3]), float(fields[-2]), float(fields[-1])
        drop = supply - volts if net == "VDD" else volts
        row, column = int(y / step), int(x / step)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
        count += 1
if count == 0:
    sys.exit(f"ir_map: no voltage in {path}")
peak = max(value for line in worst for value in line if value is not None)
print(f"ir_map: {net} {count} pins, worst {1000 * peak:.2f} mV ({100 * peak / supply:.2f}%)")

# 4 pixels a bin, white for no pin, then light yellow to dark red at the
# 2.4% limit, and black above it
scale = 4
limit = 0.024 * supply
pixels = []
for row in reversed(range(rows)):
    line = bytearray()
    for column in range(columns):
        value = worst[row][column]
        if value is None:
            color = (255, 255, 255)
        elif value > limit:
            color = (0, 0, 0)
        else:
            level = value / limit
            color = (255 - int(100 * level), int(240 * (1 - level)), int(160 * (1 - level)))
        line += bytes(color) * scale
    for _ in range(scale):
        pixels.append(b"\x00" + bytes(line))
raw = b"".join(pixels)

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

image = b"\x89PNG\r\n\x1a\n"
image += chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0))
image += chunk(b"IDAT", zlib.compress(raw, 9))
image += chunk(b"IEND", b"")
with open(out, "wb") as picture:
    picture.write(image)
