#!/usr/bin/env python3
# Placement picture from a placed nextpnr netlist
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("link.", (230, 120, 40)), ("queues.", (120, 120, 120)), ("fetcher.port[0]", (40, 90, 200)),
    ("fetcher.port[1]", (40, 160, 90)), ("fetcher.port[2]", (200, 60, 60)), ("fetcher.port[3]", (150, 70, 190)),
    ("fetcher.", (60, 60, 60)), ("g_port[0].", (110, 150, 240)), ("g_port[1].", (110, 210, 140)),
    ("g_port[2].", (240, 130, 130)), ("g_port[3].", (200, 140, 230)), ("sram.", (200, 180, 40)),
    ("clocks.", (40, 40, 40)),
]
SCALE = 5
WIDTH, HEIGHT = 127, 96

with open(sys.argv[1]) as handle:
    design = json.load(handle)
top = next(iter(design["modules"].values()))

# count the cells of each unit in every tile
tiles = {}
placed = 0
for name, cell in top["cells"].items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        continue
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        continue
    placed += 1
    x, y = int(match.group(1)), int(match.group(2))
    unit = next((index for index, (prefix, _) in enumerate(UNITS) if name.startswith(prefix)), None)
    if unit is None:
        continue
    tiles.setdefault((x, y), {}).setdefault(unit, 0)
    tiles[(x, y)][unit] += 1
if placed == 0:
    sys.exit("placement_png: no placed cells in the netlist")

# colour each tile by its most common unit
rows = []
for y in range(HEIGHT * SCALE):
    row = bytearray([0])
    for x in range(WIDTH * SCALE):
        counts = tiles.get((x // SCALE, y // SCALE))
        if counts:
            colour = UNITS[max(counts, key=counts.get)][1]
        else:
            colour = (250, 250, 250) if (x % SCALE and y % SCALE) else (225, 225, 225)
        row.extend(colour)
    rows.append(bytes(row))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


image = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH * SCALE, HEIGHT * SCALE, 8, 2, 0, 0, 0))
image += chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as handle:
    handle.write(image)
print(f"placement_png: {placed} placed cells drawn into {sys.argv[2]}")
