#!/usr/bin/env python3
"""Congestion picture of the top from its global route guides (generated)."""

import re
import struct
import sys
import zlib

guides_file, def_file, picture, summary_file = sys.argv[1:5]

# Tracks of a gcell by layer, less the supply straps of the top's grid
# (M5 and M6 every 5.4 um, M7 every 10.8 um, for both rails)
GCELL = 0.57
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
STRAPS = {"M5": 2 * 0.192 / 5.4, "M6": 2 * 0.384 / 5.4, "M7": 2 * 0.96 / 10.8}
HORIZONTAL = ("M2", "M4", "M6")
# Standard cells use half of M2
CELL_SHARE = {"M2": 0.5}
def tracks(layer):
    return GCELL / PITCH[layer] * (1 - STRAPS.get(layer, 0)) * CELL_SHARE.get(layer, 1)


text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = []
for name, master, x, y in re.findall(r"- (\S+) (wfec_slice|wfec_ctrl) \+ \w+ \( (\d+) (\d+) \)", text):
    macros.append((name, master, int(x), int(y)))
# Each partition's abstract blocks its layers over the rectangles of its OBS
blocked = {}
sizes = {}
for lef in sys.argv[5:]:
    lef_text = open(lef).read()
    for master, w, h in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S):
        sizes[master] = (float(w) * dbu, float(h) * dbu)
        obs = lef_text[lef_text.index("  OBS"):]
        rects = []
        for layer, body in re.findall(r"LAYER (M\d) ;\n((?:\s+RECT[^;]*;\n)+)", obs):
            for rect in re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", body):
                rects.append((layer, [float(v) * dbu for v in rect]))
        blocked[master] = rects

step = int(GCELL * dbu)
columns = (die[2] - die[0]) // step + 1
rows = (die[3] - die[1]) // step + 1
demand = {"H": [[0.0] * columns for _ in range(rows)], "V": [[0.0] * columns for _ in range(rows)]}
capacity = {"H": [[0.0] * columns for _ in range(rows)], "V": [[0.0] * columns for _ in range(rows)]}
owner = [[None] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        for layer in PITCH:
            way = "H" if layer in HORIZONTAL else "V"
            capacity[way][row][column] += tracks(layer)
for name, master, x, y in macros:
    w, h = sizes[master]
    for row in range(int(y // step), min(rows, int((y + h) // step) + 1)):
        for column in range(int(x // step), min(columns, int((x + w) // step) + 1)):
            owner[row][column] = master
    for layer, (x0, y0, x1, y1) in blocked[master]:
        if layer not in PITCH:
            continue
        way = "H" if layer in HORIZONTAL else "V"
        for row in range(int((y + y0) // step) + 1, min(rows, int((y + y1) // step))):
            for column in range(int((x + x0) // step) + 1, min(columns, int((x + x1) // step))):
                capacity[way][row][column] = max(0.0, capacity[way][row][column] - tracks(layer))

with open(guides_file) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in PITCH:
            continue
        x0, y0, x1, y1 = (int(v) for v in fields[:4])
        way = "H" if fields[4] in HORIZONTAL else "V"
        # A guide is one wire, however many gcells wide it is across its
        # direction
        rows_in = range(max(0, y0 // step), min(rows, (y1 - 1) // step + 1))
        columns_in = range(max(0, x0 // step), min(columns, (x1 - 1) // step + 1))
        across = len(rows_in) if way == "H" else len(columns_in)
        for row in rows_in:
            for column in columns_in:
                demand[way][row][column] += 1.0 / max(1, across)

# Use of each gcell: the fuller of its two directions
use = [[0.0] * columns for _ in range(rows)]
over = 0
worst = (0.0, 0, 0)
for row in range(rows):
    for column in range(columns):
        share = 0.0
        for way in "HV":
            if capacity[way][row][column] > 0:
                share = max(share, demand[way][row][column] / capacity[way][row][column])
            elif demand[way][row][column] > 0:
                share = max(share, 2.0)
        use[row][column] = share
        if share > 1.0:
            over += 1
        if share > worst[0]:
            worst = (share, column, row)


def colour(share):
    if share <= 0.0:
        return (0, 0, 0)
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 150, 200)), (0.8, (60, 200, 60)),
             (1.0, (240, 220, 40)), (1.3, (230, 30, 30))]
    share = min(share, 1.3)
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if share <= b:
            t = (share - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


scale = 2
raw = bytearray()
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        r, g, b = colour(use[row][column])
        if owner[row][column] and use[row][column] < 0.5:
            r, g, b = (r + 40, g + 40, b + 40)
        line += bytes((r, g, b)) * scale
    raw += bytes(line) * scale
width, height = columns * scale, rows * scale


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    out.write(chunk(b"IEND", b""))

with open(summary_file, "w") as out:
    out.write("# generated by flow/wfec/congestion_map.py from the global route guides\n")
    out.write("gcells %d, over capacity %d (%.2f%%), fullest %.0f%% at (%.1f, %.1f) um\n" % (
        rows * columns, over, 100.0 * over / (rows * columns), 100 * worst[0],
        worst[1] * GCELL, worst[2] * GCELL))
print(open(summary_file).read(), end="")
