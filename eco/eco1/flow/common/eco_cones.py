#!/usr/bin/env python3
"""Functional ECO netlist: a routed level's netlist with the fan-in cones of
the changed registers and clock gates taken from a new synthesis.

    eco_cones.py --new NEW.v --old LAYOUT.v --lef A.lef [--lef B.lef ...]
                 --endpoint 'INSTANCE:PIN' [--endpoint ...] --out TARGET.v
                 [--prefix eco1_] [--report REPORT.txt]

INSTANCE may hold * and names a register or clock gate of both netlists
(register names match between synthesis and layout; gate and net names do
not). For each endpoint, the cone of combinational cells that drives its pin
in NEW.v is copied, up to the outputs of registers, clock gates and macros
and the input ports, each of which is found in LAYOUT.v by its instance or
port name. The endpoint's pin is then moved to the copy's output, and every
combinational cell of LAYOUT.v that no longer drives anything is removed,
until none is left. The result keeps every other cell, net and connection of
LAYOUT.v (scan chains, clock tree, hold cells), and is what the layout is
then brought to. The script stops on any name or pin that it cannot pair.
"""

import argparse
import re
import sys
from collections import defaultdict

BOUNDARY_MASTERS = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


class Netlist:
    """One flat module: ports, instances (master, {pin: net}) and assigns."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.wires = {}
        self.insts = {}
        self.order = []
        self.assigns = []
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = []
        current = []
        for token in TOKEN.findall(text):
            current.append(token)
            if token == ";":
                statements.append(current)
                current = []
        for st in statements:
            head = st[0]
            if head == "module":
                self.name = st[1].lstrip("\\")
                self.port_order = [t for t in st[2:] if t not in "(),;"]
            elif head in ("input", "output", "inout", "wire"):
                rng = None
                rest = st[1:-1]
                if rest and rest[0] == "[":
                    close = rest.index("]")
                    msb, lsb = int(rest[1]), int(rest[3])
                    rng = (msb, lsb)
                    rest = rest[close + 1:]
                for name in [t for t in rest if t != ","]:
                    name = clean(name)
                    if head == "wire":
                        self.wires[name] = rng
                    else:
                        self.ports[name] = head
                        self.widths[name] = rng
            elif head == "endmodule":
                continue
            elif head == "assign":
                eq = st.index("=")
                self.assigns.append((joined(st[1:eq]), joined(st[eq + 1:-1])))
            else:
                master, inst = head, clean(st[1])
                pins = {}
                i = 2
                while i < len(st):
                    if st[i] == ".":
                        pin = st[i + 1]
                        j = i + 3
                        depth = 1
                        expr = []
                        while depth:
                            if st[j] == "(":
                                depth += 1
                            elif st[j] == ")":
                                depth -= 1
                                if not depth:
                                    break
                            expr.append(st[j])
                            j += 1
                        if expr and expr[0] == "{":
                            bits = split_concat(expr[1:-1])
                            for k, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
                        elif expr:
                            pins[pin] = joined(expr)
                        i = j + 1
                    else:
                        i += 1
                if inst in self.insts:
                    sys.exit(f"eco_cones: {self.path}: instance {inst} twice")
                self.insts[inst] = (master, pins)
                self.order.append(inst)

    def port_bits(self):
        bits = {}
        for name, direction in self.ports.items():
            rng = self.widths[name]
            if rng is None:
                bits[name] = direction
            else:
                lo, hi = min(rng), max(rng)
                for b in range(lo, hi + 1):
                    bits[f"{name}[{b}]"] = direction
        return bits


def clean(name):
    return name[1:] if name.startswith("\\") else name


def split_concat(tokens):
    bits = []
    current = []
    for t in tokens:
        if t == ",":
            bits.append(joined(current))
            current = []
        else:
            current.append(t)
    if current:
        bits.append(joined(current))
    return bits


def joined(tokens):
    out = ""
    for t in tokens:
        out += clean(t)
    return out


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def connections(pins):
    buses = defaultdict(dict)
    plain = []
    for p, n in pins.items():
        m = re.fullmatch(r"(\w+)\[(\d+)\]", p)
        if m:
            buses[m.group(1)][int(m.group(2))] = n
        else:
            plain.append(f".{p}({esc(n)})")
    for bus, bits in buses.items():
        plain.append(f".{bus}({{" + ", ".join(esc(bits[b]) for b in sorted(bits, reverse=True)) + "})")
    return plain


def esc(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return "\\" + name + " "


class Graph:
    def __init__(self, nl, directions):
        self.nl = nl
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in nl.port_bits().items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for inst, (master, pins) in nl.insts.items():
            for pin, net in pins.items():
                d = directions.get((master, pin))
                if d is None:
                    sys.exit(f"eco_cones: no LEF direction for {master}/{pin}")
                if d == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {nl.path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for lhs, rhs in nl.assigns:
            self.loads[rhs].append(("assign", lhs))


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--new", required=True)
    ap.add_argument("--old", required=True)
    ap.add_argument("--lef", action="append", required=True)
    ap.add_argument("--endpoint", action="append", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--prefix", default="eco1_")
    ap.add_argument("--report")
    args = ap.parse_args()

    directions = read_lef_pins(args.lef)
    new = Netlist(args.new)
    old = Netlist(args.old)
    gn = Graph(new, directions)
    go = Graph(old, directions)

    # Endpoints, paired by name
    endpoints = []
    for spec in args.endpoint:
        pattern, pin = spec.rsplit(":", 1)
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        hits = [i for i in new.order if regex.match(i)]
        if not hits:
            sys.exit(f"eco_cones: endpoint {spec} matches nothing in {args.new}")
        for inst in hits:
            if inst not in old.insts:
                sys.exit(f"eco_cones: endpoint {inst} is not in {args.old}")
            if pin not in new.insts[inst][1] or pin not in old.insts[inst][1]:
                sys.exit(f"eco_cones: endpoint {inst} has no pin {pin} in both netlists")
            endpoints.append((inst, pin))

    # Cones in the new netlist
    cone = []
    seen = set()
    boundary = {}
    stack = [new.insts[i][1][p] for i, p in endpoints]
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        drv = gn.driver.get(net)
        if drv is None:
            sys.exit(f"eco_cones: net {net} of {args.new} has no driver")
        inst, pin = drv
        if inst == "port":
            boundary[net] = ("port", pin)
            continue
        master = new.insts[inst][0]
        if BOUNDARY_MASTERS.match(master):
            boundary[net] = (inst, pin)
            continue
        if inst not in seen:
            seen.add(inst)
            cone.append(inst)
            for p, n in new.insts[inst][1].items():
                if directions[(master, p)] != "OUTPUT":
                    stack.append(n)

    # Boundary nets of the new cones, found in the layout's netlist
    old_port_net = {}
    for bit, direction in old.port_bits().items():
        if direction == "input":
            old_port_net[bit] = bit
    net_map = {}
    for net, (inst, pin) in boundary.items():
        if inst == "port":
            if pin not in old_port_net:
                sys.exit(f"eco_cones: input port {pin} is not in {args.old}")
            net_map[net] = old_port_net[pin]
        else:
            if inst not in old.insts:
                sys.exit(f"eco_cones: boundary cell {inst} is not in {args.old}")
            onet = old.insts[inst][1].get(pin)
            if onet is None:
                sys.exit(f"eco_cones: boundary pin {inst}/{pin} is unconnected in {args.old}")
            net_map[net] = onet

    # New nets and cells
    counter = 0
    for inst in cone:
        for p, n in new.insts[inst][1].items():
            if n not in net_map:
                net_map[n] = f"{args.prefix}n{counter}"
                counter += 1
    new_cells = []
    for k, inst in enumerate(cone):
        master, pins = new.insts[inst]
        name = f"{args.prefix}c{k}"
        new_cells.append((name, master, {p: net_map[n] for p, n in pins.items()}, inst))

    # The layout's netlist with the endpoints moved to the new cones
    cells = {i: (m, dict(p)) for i, (m, p) in old.insts.items()}
    order = list(old.order)
    for inst, pin in endpoints:
        cells[inst][1][pin] = net_map[new.insts[inst][1][pin]]
    for name, master, pins, _ in new_cells:
        cells[name] = (master, pins)
        order.append(name)

    # Dead cells: combinational cells of the layout whose outputs drive
    # nothing, removed until none is left
    loads = defaultdict(int)
    for inst, (master, pins) in cells.items():
        for p, n in pins.items():
            if directions[(master, p)] != "OUTPUT":
                loads[n] += 1
    for bit, direction in old.port_bits().items():
        if direction != "input":
            loads[bit] += 1
    for lhs, rhs in old.assigns:
        loads[rhs] += 1
    removed = []
    changed = True
    while changed:
        changed = False
        for inst in list(cells):
            master, pins = cells[inst]
            if BOUNDARY_MASTERS.match(master) or inst.startswith(args.prefix):
                continue
            outs = [n for p, n in pins.items() if directions[(master, p)] == "OUTPUT"]
            if not outs or any(loads[n] for n in outs):
                continue
            for p, n in pins.items():
                if directions[(master, p)] != "OUTPUT":
                    loads[n] -= 1
            del cells[inst]
            removed.append((inst, master))
            changed = True
    order = [i for i in order if i in cells]

    # Write the target netlist
    used = set()
    for inst in order:
        used.update(cells[inst][1].values())
    bits = old.port_bits()
    out = open(args.out, "w")
    out.write(f"// Generated by flow/common/eco_cones.py from {args.old} and {args.new}. Do not edit.\n")
    out.write(f"module {old.name} (" + ", ".join(esc(p).strip() for p in old.port_order) + ");\n")
    for name in old.port_order:
        rng = old.widths[name]
        r = f" [{rng[0]}:{rng[1]}]" if rng else ""
        out.write(f"  {old.ports[name]}{r} {esc(name)};\n")
    port_names = set(old.ports)
    for net in sorted(used):
        base = net.split("[")[0]
        if net in bits or base in port_names:
            continue
        out.write(f"  wire {esc(net)};\n")
    for inst in order:
        master, pins = cells[inst]
        conns = ", ".join(connections(pins))
        out.write(f"  {master} {esc(inst)} ({conns});\n")
    for lhs, rhs in old.assigns:
        out.write(f"  assign {esc(lhs)} = {esc(rhs)};\n")
    out.write("endmodule\n")
    out.close()

    lines = [
        f"endpoints       {len(endpoints)}",
        f"cone cells      {len(new_cells)} (copied from {args.new})",
        f"boundary nets   {len(boundary)}",
        f"removed cells   {len(removed)} (no load left in {args.old})",
    ]
    kinds = defaultdict(int)
    for _, m in removed:
        kinds[re.sub(r"_ASAP7.*", "", m)] += 1
    lines.append("removed by kind " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items(), key=lambda x: -x[1])[:12]))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as f:
            f.write(f"# Generated by flow/common/eco_cones.py. Do not edit.\n{text}")
            for inst, pin in endpoints:
                f.write(f"endpoint {inst}/{pin}\n")
            for name, master, _, src in new_cells:
                f.write(f"added {name} {master} (from {src})\n")
            for inst, master in removed:
                f.write(f"removed {inst} {master}\n")


if __name__ == "__main__":
    main()
