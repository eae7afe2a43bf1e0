#!/usr/bin/env python3
"""Spare groups of the finished levels as a CSV table for the integration notes."""

import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_g(\d+)_\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def groups_of(path):
    """Group index to (cells, mean x um, mean y um, clock net of the flop)."""
    dbu = None
    places = defaultdict(list)
    clocks = {}
    net = None
    section = None
    with open(path) as definition:
        for line in definition:
            match = UNITS.match(line)
            if match:
                dbu = int(match.group(1))
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
                section = words[0]
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    places[int(match.group(2))].append((int(match.group(4)), int(match.group(5))))
            elif section == "NETS":
                if words[:1] == ["-"]:
                    net = words[1]
                for group in re.findall(r"\(\s*spare_g(\d+)_flop_0\s+CLK\s*\)", line):
                    clocks[int(group)] = net
    if dbu is None:
        sys.exit(f"{path}: no UNITS line")
    table = {}
    for group, points in places.items():
        x = sum(p[0] for p in points) / len(points) / dbu
        y = sum(p[1] for p in points) / len(points) / dbu
        table[group] = (len(points), x, y, clocks.get(group, ""))
    return table


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit("usage: spare_table.py OUT.csv LEVEL DEF [LEVEL DEF ...]")
    rows = []
    for level, path in zip(sys.argv[2::2], sys.argv[3::2]):
        table = groups_of(path)
        if not table:
            sys.exit(f"{path}: no spare groups")
        for group in sorted(table):
            cells, x, y, clock = table[group]
            if not clock:
                sys.exit(f"{path}: spare group {group} has no clocked flop")
            rows.append(f"{level},{group},{x:.1f},{y:.1f},{cells},{clock}")
    with open(sys.argv[1], "w") as out:
        out.write("level,group,x_um,y_um,cells,flop_clock_net\n")
        out.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
