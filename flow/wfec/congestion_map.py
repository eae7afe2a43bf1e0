#!/usr/bin/env python3
"""Congestion picture of the top from its global route guides."""

import re
import struct
import sys
import zlib

guides_file, def_file, picture, summary_file, report_file, adjustment = sys.argv[1:7]
adjustment = float(adjustment)

# Tracks of a gcell by layer, less the supply straps of the top's grid
# (M5 and M6 every 5.4 um, M7 every 10.8 um, for both rails), less the share
# that the global route's layer adjustment holds back
GCELL = 0.57
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
STRAPS = {"M5": 2 * 0.192 / 5.4, "M6": 2 * 0.384 / 5.4, "M7": 2 * 0.96 / 10.8}
HORIZONTAL = ("M2", "M4", "M6")


def tracks(layer):
    return GCELL / PITCH[layer] * (1 - STRAPS.get(layer, 0)) * (1 - adjustment)


text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = []
for name, master, x, y in re.findall(r"- (\S+) (wfec_slice|wfec_ctrl) \+ \w+ \( (\d+) (\d+) \)", text):
    macros.append((name, master, int(x), int(y)))
# Each partition's abstract blocks its layers over the rectangles of its OBS
blocked = {}
sizes = {}
for lef in sys.argv[7:]:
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

# The router counts a wire where it crosses from one gcell into the next, so
# a guide uses the edges inside its box along its layer's direction. Boxes of
# one gcell (vias and pin access) use none.
with open(guides_file) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in PITCH:
            continue
        x0, y0, x1, y1 = (int(v) for v in fields[:4])
        first_row, last_row = max(0, y0 // step), min(rows - 1, (y1 - 1) // step)
        first_column, last_column = max(0, x0 // step), min(columns - 1, (x1 - 1) // step)
        if fields[4] in HORIZONTAL:
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column):
                    demand["H"][row][column] += 1
        else:
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row):
                    demand["V"][row][column] += 1

# The router's own count at the edges it reports over its adjusted capacity,
# which stands in for ours there
reported = []
with open(report_file) as report:
    for way, capacity_text, usage_text, x, y in re.findall(
            r"violation type: (\w)\w+ congestion.*?capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\)",
            report.read(), re.S):
        row, column = round(float(y) / GCELL), round(float(x) / GCELL)
        reported.append((way, row, column, int(capacity_text), int(usage_text), demand[way][row][column]))
        capacity[way][row][column] = int(capacity_text)

# Use of each gcell: the fuller of its east and north edges
use = [[0.0] * columns for _ in range(rows)]
over_edges = 0
over_cells = 0
worst = (0.0, 0, 0)
for row in range(rows):
    for column in range(columns):
        share = 0.0
        for way in "HV":
            wires = demand[way][row][column]
            room = capacity[way][row][column]
            if room > 0:
                share = max(share, wires / room)
            elif wires > 0:
                share = max(share, 2.0)
            if wires > room:
                over_edges += 1
        use[row][column] = share
        if share > 1.0:
            over_cells += 1
        if share > worst[0]:
            worst = (share, column, row)
same_usage = sum(1 for entry in reported if entry[4] == entry[5])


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


# Labels in a 3x5 font, five rows of three bits for each character
FONT = {
    " ": "00000", "A": "25755", "B": "65656", "C": "34443", "D": "65556", "E": "74647", "F": "74644",
    "G": "34553", "H": "55755", "I": "72227", "J": "11153", "K": "55655", "L": "44447", "M": "57555",
    "N": "75555", "O": "25552", "P": "65644", "Q": "25573", "R": "65655", "S": "34216", "T": "72222",
    "U": "55557", "V": "55552", "W": "55575", "X": "55255", "Y": "55222", "Z": "71247", "0": "75557",
    "1": "26227", "2": "61247", "3": "61216", "4": "55711", "5": "74616", "6": "34757", "7": "71122",
    "8": "75757", "9": "75711", ".": "00002", ",": "00024", ":": "02020", "%": "51245", "(": "12221",
    ")": "42224", "-": "00700", "/": "11244", "'": "22000", "=": "07070", "+": "02720",
}


def text_rows(lines, width, size):
    band = []
    for text in lines:
        pixels = [[(0, 0, 0)] * width for _ in range(7 * size)]
        for index, character in enumerate(text.upper()):
            glyph = FONT.get(character, FONT[" "])
            for glyph_row, bits in enumerate(glyph):
                for bit in range(3):
                    if int(bits) >> (2 - bit) & 1:
                        for dy in range(size):
                            for dx in range(size):
                                x = (index * 4 + bit) * size + dx + size
                                if x < width:
                                    pixels[(glyph_row + 1) * size + dy][x] = (230, 230, 230)
        band.extend(pixels)
    return band


scale = 2
width, map_height = columns * scale, rows * scale
share_text = "%.2f%%" % (100.0 * over_cells / (rows * columns))
labels = [
    "Top global route: guide wires crossing each gcell edge against our estimate of the router's capacity "
    "(tracks less straps and partitions, %.0f%% held back, the router's own at the edges it reports)" % (100 * adjustment),
    "Colour: fuller of the gcell's east and north edges, black empty, blue 50%, green 80%, yellow 100%, red 130% "
    "and over. Gcells with an edge over: " + share_text,
]
image = text_rows(labels, width, 2)
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        r, g, b = colour(use[row][column])
        if owner[row][column] and use[row][column] < 0.5:
            r, g, b = (r + 40, g + 40, b + 40)
        line += [(r, g, b)] * scale
    image.extend([line] * scale)
height = len(image)
raw = bytearray()
for line in image:
    raw.append(0)
    for pixel in line:
        raw += bytes(pixel)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    out.write(chunk(b"IEND", b""))

with open(summary_file, "w") as out:
    out.write("# generated by flow/wfec/congestion_map.py: global route guide wires per gcell edge "
              "against our estimate of the router's capacity (tracks less straps and partitions, %.0f%% of each "
              "layer held back; the router's own at the edges it reports)\n" % (100 * adjustment))
    out.write("gcells %d, with an edge over the adjusted capacity %d (%s), fullest edge %.0f%% at (%.1f, %.1f) um\n" % (
        rows * columns, over_cells, share_text, 100 * worst[0], worst[1] * GCELL, worst[2] * GCELL))
    out.write("gcell edges over the adjusted capacity %d; the router's congestion report gives %d, "
              "%d of them with the same usage here\n" % (over_edges, len(reported), same_usage))
print(open(summary_file).read(), end="")
