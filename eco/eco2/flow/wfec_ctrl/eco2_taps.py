#!/usr/bin/env python3
"""Finds the nets of control's finished netlist that ECO 2 taps, by simulation."""

import argparse
import collections
import gzip
import random
import re
import sys

# Patterns of the simulation, as bits of one integer per net
WIDTH = 2048
MASK = (1 << WIDTH) - 1

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty functions of every cell, by output pin
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as source:
            for line in source:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell:
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'pins["\1"]', text)


# Cells of a flat netlist with their pin connections
def read_netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text[text.index("module"):]):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if inside and match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


def is_state(master):
    return master.startswith(("SDFH", "DFF", "fakeram", "ICG"))


class Simulation:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
        self.values = {}

    def run(self, sources, seed):
        draw = random.Random(seed)
        self.values = {}
        for name, (master, pins) in self.cells.items():
            if is_state(master):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                        self.values[net] = sources.get(name, draw.getrandbits(WIDTH))
            elif master.startswith("TIELO"):
                self.values[pins["L"]] = 0
            elif master.startswith("TIEHI"):
                self.values[pins["H"]] = MASK
        for net, value in sources.items():
            if net not in self.cells:
                self.values[net] = value
        self.draw = draw
        for net in list(self.driver):
            self.value(net)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.driver:
                self.values[top] = self.draw.getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, connections = self.cells[name]
            missing = [n for p, n in connections.items() if p not in OUTPUT_PINS and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: self.values[n] for p, n in connections.items() if p not in OUTPUT_PINS}
            self.values[top] = eval(python_expression(self.functions[master][pin])) & MASK
            stack.pop()
        return self.values[net]


def flop(cells, register):
    found = [name for name in cells if name.startswith(register + "$")]
    if len(found) != 1:
        sys.exit(f"taps: register {register} matches {len(found)} cells")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--group", type=int, required=True, help="spare group that the flag takes")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    places = read_places(args.def_file)
    simulation = Simulation(cells, read_functions(args.lib))

    # Accesses drawn so that the decodes of 0x0004 and of COUNTER_CLEAR are
    # often true: register addresses, 0x0004 with one bit flipped, and any
    draw = random.Random(7)
    accesses = []
    for _ in range(WIDTH):
        choice = draw.random()
        if choice < 0.5:
            address = 4 * draw.randrange(16)
        elif choice < 0.8:
            address = 4 ^ (1 << draw.randrange(16))
        else:
            address = draw.getrandbits(16)
        accesses.append({"address": address, "valid": draw.getrandbits(1), "write": draw.getrandbits(1),
                         "data": draw.getrandbits(1), "reset": int(draw.random() < 0.2)})

    def pattern(test):
        value = 0
        for index, access in enumerate(accesses):
            if test(access):
                value |= 1 << index
        return value

    # Flops give QN, the complement of the register
    sources = {}
    for bit in range(16):
        sources[flop(cells, f"u_regs.access_addr[{bit}]")] = MASK ^ pattern(lambda a, b=bit: (a["address"] >> b) & 1)
    sources[flop(cells, "u_regs.access_valid")] = MASK ^ pattern(lambda a: a["valid"])
    sources[flop(cells, "u_regs.access_write")] = MASK ^ pattern(lambda a: a["write"])
    sources[flop(cells, "u_regs.access_data[0]")] = MASK ^ pattern(lambda a: a["data"])
    sources["rst_n"] = pattern(lambda a: not a["reset"])
    simulation.run(sources, 11)

    def clear(a):
        return a["address"] == 0x38 and a["valid"] and a["write"] and a["data"]

    wanted = {
        "status_select_n": MASK ^ pattern(lambda a: a["address"] == 4),
        "counter_clear": MASK ^ pattern(lambda a: not a["reset"] and not clear(a)),
    }
    group_x, group_y = places[f"spare_g{args.group:02d}_flop_0"]

    def distance(net):
        name, _ = simulation.driver[net]
        x, y = places[name]
        return abs(x - group_x) + abs(y - group_y)

    lines = [f"# Written by flow/wfec_ctrl/eco2_taps.py from {args.netlist}: the nets that ECO 2 taps, found by simulation"]
    for tap, value in wanted.items():
        nets = sorted((net for net in simulation.driver if simulation.values.get(net) == value), key=distance)
        if not nets:
            sys.exit(f"taps: no net of the netlist gives {tap}")
        lines.append(f"set eco_tap({tap}) {{{nets[0]}}}")
        print(f"taps: {tap}: {len(nets)} nets, {nets[0]} driven {distance(nets[0]):.1f} um from group {args.group}")

    # The event that CRC_ERRORS counts, registered, as QN
    step = flop(cells, "u_regs.step[2]")
    lines.append(f"set eco_tap(crc_event_n) {{{cells[step][1]['QN']}}}")
    lines.append(f"set eco_tap(group) {args.group}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
