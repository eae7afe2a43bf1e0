#!/usr/bin/env python3
"""Workload power of each level and of the chip, by clock network, registers, logic and macros."""

import argparse
import gzip
import json
import os
import re
import sys
import textwrap
import tomllib

LEVELS = ("wfec", "wfec_slice", "wfec_ctrl")
PARTITIONS = {"wfec_slice": 4, "wfec_ctrl": 1}
TOLERANCE = 0.001
GROUP_ROWS = 10

PARTS = ("tree", "gate", "register", "logic")
PART_NAMES = {
    "tree": "clock tree buffers and inverters",
    "gate": "clock gates",
    "register": "registers",
    "logic": "combinational logic",
}


class Fault(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Fault("%s: %s" % (path, error))


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise Fault("%s has no figure %s" % (path, name))
    return float(value)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.gate_clock_pin = None
        self.functions = {}
        self.register = False
        self.gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def repeater_input(self):
        """The input of a buffer or inverter, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.register or self.gate or self.macro or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function in (inputs[0], "!" + inputs[0]):
            return inputs[0]
        return None


LIBERTY_TOKEN = re.compile(
    r'^[ \t]*(cell|pin|bus|pg_pin|ff|latch|ff_bank|latch_bank|memory)[ \t]*\([ \t]*"?([^")]*?)"?[ \t]*\)'
    r'|\b(direction|function|clock|clock_gate_clock_pin|clock_gating_integrated_cell|is_macro_cell)'
    r'[ \t]*:[ \t]*"?([^";\n]*)"?[ \t]*;',
    re.M)


LIBERTY_CACHE = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        if path in LIBERTY_CACHE:
            cells.update(LIBERTY_CACHE[path])
            continue
        found = LIBERTY_CACHE[path] = {}
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(read_text(path)):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = found.setdefault(name, Cell(name))
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name
            elif group == "pg_pin":
                pin = None
            elif group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.register = True
            elif group == "memory":
                cell.macro = True
            elif attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif attribute == "is_macro_cell" and value.strip() == "true":
                cell.macro = True
            elif pin is None:
                continue
            elif attribute == "direction":
                cell.pins[pin] = value.strip()
            elif attribute == "function":
                cell.functions[pin] = value.strip()
            elif attribute == "clock" and value.strip() == "true":
                cell.clock_pins.add(pin)
            elif attribute == "clock_gate_clock_pin" and value.strip() == "true":
                cell.gate_clock_pin = pin
        for cell in found.values():
            cell.register = cell.register and not cell.gate
        cells.update(found)
    return cells


def liberty_files(power_dir):
    path = os.path.join(power_dir, "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not match:
        raise Fault("%s: no list of Liberty files" % path)
    return [file if os.path.isabs(file) else os.path.join(power_dir, file)
            for file in re.findall(r'"([^"]+)"', match.group(1))]


# Netlist

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
SKIPPED = ("module", "endmodule", "input", "output", "inout", "wire")


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.ports = set()
        alias = {}
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        line = 1
        for statement in self.statements(text):
            body = statement.strip()
            start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            if not body:
                continue
            keyword = body.split(None, 1)[0]
            if keyword == "endmodule":
                continue
            if keyword in ("input", "output", "inout"):
                for name in re.sub(r"\[[^\]]*\]", " ", body[len(keyword):]).split(","):
                    self.ports.add(plain(name))
                continue
            if keyword in SKIPPED:
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)$", body)
                if not match:
                    raise Fault("%s:%d: assignment not understood" % (path, start))
                alias[plain(match.group(1))] = plain(match.group(2))
                continue
            match = INSTANCE.match(body)
            if not match:
                raise Fault("%s:%d: statement not understood: %s" % (path, start, body[:60]))
            cell_name, name, connections = match.groups()
            cell = cells.get(cell_name)
            if cell is None:
                raise Fault("%s:%d: cell %s has no Liberty" % (path, start, cell_name))
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net and not net.startswith("{") and "'" not in net:
                    pins[pin] = plain(net)
            self.instances[plain(name)] = (cell, pins)
        self.alias = alias
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                direction = cell.pins.get(pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                elif not cell.macro:
                    raise Fault("%s: pin %s of %s (%s) is not in its Liberty" % (path, pin, name, cell.name))

    @staticmethod
    def statements(text):
        start = 0
        for match in re.finditer(r";", text):
            yield text[start:match.start()]
            start = match.end()

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name


# Clock network and the source of every register's clock

def clock_ports(power_dir):
    """Period in ns of each clock port."""
    path = os.path.join(power_dir, "mode.sdc")
    ports = {}
    for line in read_text(path).split("\n"):
        if not line.startswith("create_clock"):
            continue
        match = re.search(r"-period (\S+) \[get_ports \{?([^}\]]+)\}?\]", line)
        if not match:
            raise Fault("%s: clock not on a port: %s" % (path, line))
        ports[match.group(2).strip()] = float(match.group(1))
    if not ports:
        raise Fault("%s: no clock" % path)
    return ports


def clock_network(netlist, sources):
    """Clock nets reached from the clock ports, and the class of each cell that drives one."""
    nets = set()
    kinds = {}
    waiting = [netlist.net(source) for source in sources]
    while waiting:
        net = waiting.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cell.register or cell.macro:
                continue
            if cell.gate:
                if pin != cell.gate_clock_pin:
                    continue
                kinds[name] = "gate"
            else:
                kinds[name] = "tree" if cell.repeater_input() else "logic"
            for output in cell.outputs():
                if output in pins:
                    waiting.append(pins[output])
    return nets, kinds


def clock_source(netlist, net):
    """The first clock gate behind a clock pin's net, if any, and the clock port."""
    gate = None
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            return gate, net
        name, _ = driver
        cell, pins = netlist.instances[name]
        if cell.gate:
            gate = gate or name
            through = cell.gate_clock_pin
        else:
            through = cell.repeater_input()
        if through is None or through not in pins:
            raise Fault("clock of %s comes through %s (%s)" % (net, name, cell.name))
        net = pins[through]
    raise Fault("clock of net %s loops" % net)


# Power table and activity

def read_instances(path):
    rows = {}
    text = read_text(path)
    lines = text.split("\n")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Fault("%s: unexpected header" % path)
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fault("%s:%d: %d fields" % (path, number, len(fields)))
        try:
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            raise Fault("%s:%d: not a number" % (path, number))
        rows[fields[0]] = (fields[1], values[0], values[1], values[2], values[3])
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    toggles = {}
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if line.startswith("foreach"):
            break
        if not line:
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Fault("%s:%d: line not understood" % (path, number))
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            toggles[name] = float(match.group(2))
        except ValueError:
            raise Fault("%s:%d: not a number" % (path, number))
    return toggles


def stated_macro_power(config_dir, level):
    path = os.path.join(config_dir, level + ".toml")
    stated = {}
    waiting = [path]
    while waiting:
        path = waiting.pop()
        try:
            with open(path, "rb") as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Fault("%s: %s" % (path, error))
        stated.update(config.get("power", {}).get("macro_mw", {}))
        include = config.get("include", [])
        waiting.extend([include] if isinstance(include, str) else include)
    return stated


# One level

def unit_of(name):
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name.rsplit(".", 1)[0] if "." in name else "(own)"


class Level:
    def __init__(self, folder, level, config_dir):
        self.name = level
        run = os.path.join(folder, level)
        power_dir = os.path.join(run, "power")
        report_path = os.path.join(run, "report.json")
        try:
            with open(report_path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise Fault("%s: %s" % (report_path, error))
        names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "period_clk_ns", "workload_ns")
        self.report = {name: figure(report, report_path, name) for name in names}

        cells = read_liberty(liberty_files(power_dir))
        netlist = Netlist(os.path.join(run, "layout", "final.v"), cells)
        power = read_instances(os.path.join(power_dir, "instances.tsv"))
        toggles = read_activity(os.path.join(run, "activity", "activity.tcl"))
        stated = stated_macro_power(config_dir, level)
        periods = clock_ports(power_dir)
        clock_nets, clock_kinds = clock_network(netlist, periods)

        missing = set(netlist.instances) - set(power)
        if missing:
            raise Fault("%s: %d instances have no power, %s first" % (level, len(missing), sorted(missing)[0]))

        self.parts = {part: [0, 0.0, 0.0] for part in PARTS}
        self.data_repeaters = [0, 0.0]
        self.macros = {}
        self.totals = [0.0, 0.0, 0.0]
        units = {}
        for name, (cell_name, internal, switching, leakage, total) in power.items():
            if name not in netlist.instances:
                # Fill and tap cells have no Liberty and stay out of the netlist.
                if cell_name in cells or total != 0.0:
                    raise Fault("%s: %s is in the power table but not in the netlist" % (level, name))
                continue
            cell, pins = netlist.instances[name]
            if cell.name != cell_name:
                raise Fault("%s: %s is %s in the netlist, %s in the power table" % (level, name, cell.name, cell_name))
            self.totals[0] += internal
            self.totals[1] += switching
            self.totals[2] += leakage
            dynamic = internal + switching
            if cell.macro:
                entry = self.macros.setdefault(cell.name, [0, 0.0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += dynamic
                entry[2] += leakage
                entry[3] += float(stated.get(cell.name, 0.0))
                continue
            if cell.register:
                part = "register"
            elif name in clock_kinds:
                part = clock_kinds[name]
                if part == "logic":
                    raise Fault("%s: %s (%s) carries a clock but is no buffer, inverter or gate"
                                % (level, name, cell.name))
            else:
                part = "logic"
            counted = bool(cell.outputs())
            self.parts[part][0] += counted
            self.parts[part][1] += dynamic
            self.parts[part][2] += leakage
            if part == "logic" and cell.repeater_input():
                self.data_repeaters[0] += 1
                self.data_repeaters[1] += total
            if part == "register":
                clock_pin = next((pin for pin in cell.clock_pins if pin in pins), None)
                if clock_pin is None:
                    raise Fault("%s: register %s has no clock connected" % (level, name))
                if pins[clock_pin] not in clock_nets:
                    raise Fault("%s: register %s is clocked from %s, which no clock port reaches"
                                % (level, name, pins[clock_pin]))
                gate, port = clock_source(netlist, pins[clock_pin])
                if port not in periods:
                    raise Fault("%s: register %s is clocked from %s, which is no clock port" % (level, name, port))
                rate = toggles.get(name + "." + clock_pin)
                if rate is None:
                    raise Fault("%s: no activity on %s.%s" % (level, name, clock_pin))
                key = (unit_of(name), "gate" if gate else "tree")
                group = units.setdefault(key, [0, 0.0, set(), 0.0])
                group[0] += 1
                group[1] += total
                group[2].add(gate or port)
                group[3] += rate * periods[port] * 1e-9 / 2.0
        self.groups = sorted(units.items(), key=lambda item: -item[1][1])
        self.check()

    def macro_dynamic(self):
        return sum(entry[1] for entry in self.macros.values())

    def macro_leakage(self):
        return sum(entry[2] for entry in self.macros.values())

    def macro_stated(self):
        return sum(entry[3] for entry in self.macros.values())

    def cells(self):
        return sum(self.parts[part][1] + self.parts[part][2] for part in PARTS)

    def total(self):
        return self.cells() + self.macro_dynamic() + self.macro_leakage() + self.macro_stated()

    def check(self):
        ours = {
            "power_mw": self.total(),
            "internal_power_mw": self.totals[0],
            "switching_power_mw": self.totals[1],
            "leakage_power_mw": self.totals[2],
            "clock_power_mw": sum(self.parts[part][1] + self.parts[part][2] for part in ("tree", "gate")),
            "sequential_power_mw": self.parts["register"][1] + self.parts["register"][2],
            "combinational_power_mw": self.parts["logic"][1] + self.parts["logic"][2],
            "macro_power_mw": self.macro_dynamic() + self.macro_leakage() + self.macro_stated(),
        }
        for name, value in ours.items():
            reported = self.report[name]
            if abs(value - reported) > TOLERANCE * abs(reported) + 1e-6:
                raise Fault("%s: %s is %.4f mW here and %.4f mW in report.json" % (self.name, name, value, reported))


# Output

def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def mw(value):
    return "%.3f" % value


def percent(value, whole):
    return "%.1f" % (100.0 * value / whole) if whole else "-"


def level_table(level, macro_label):
    total = level.total()
    rows = []
    for part in PARTS:
        count, dynamic, leakage = level.parts[part]
        rows.append([PART_NAMES[part], "%d" % count, mw(dynamic), mw(leakage), mw(dynamic + leakage),
                     percent(dynamic + leakage, total)])
    cells = level.cells()
    rows.append(["standard cells", "", mw(cells - sum(level.parts[p][2] for p in PARTS)),
                 mw(sum(level.parts[p][2] for p in PARTS)), mw(cells), percent(cells, total)])
    count = sum(entry[0] for entry in level.macros.values())
    if level.name == "wfec":
        rows.append([macro_label, "%d" % count, "", "", mw(level.macro_stated()), percent(level.macro_stated(), total)])
    else:
        liberty = level.macro_dynamic() + level.macro_leakage()
        rows.append([macro_label + ", Liberty view (estimate)", "%d" % count, mw(level.macro_dynamic()),
                     mw(level.macro_leakage()), mw(liberty), percent(liberty, total)])
        rows.append([macro_label + ", power.macro_mw (estimate)", "%d" % count, "", "",
                     mw(level.macro_stated()), percent(level.macro_stated(), total)])
    rows.append(["level (report.json power_mw %.3f)" % level.report["power_mw"], "", "", "", mw(total), "100.0"])
    return table(["part", "cells", "dynamic", "leakage", "total", "%"], rows)


def group_table(level):
    rows = []
    for (unit, kind), (flops, power, sources, clock_on) in level.groups[:GROUP_ROWS]:
        if kind == "gate":
            clock = "gated (%d gate%s)" % (len(sources), "" if len(sources) == 1 else "s")
        else:
            clock = "tree (%s)" % ", ".join(sorted(sources))
        rows.append([unit, "%d" % flops, mw(power), "%.2f" % (1000.0 * power / flops), clock,
                     "%.1f" % (100.0 * clock_on / flops)])
    return table(["unit", "flops", "mW", "uW per flop", "clock", "clock on %"], rows)


def chip_table(levels):
    top = levels["wfec"]
    columns = [("wfec", 1), ("wfec_slice", PARTITIONS["wfec_slice"]), ("wfec_ctrl", PARTITIONS["wfec_ctrl"])]
    rows = []
    chip_total = top.cells() + sum(count * levels[name].total() for name, count in columns[1:])

    def add(label, values):
        dynamic = sum(count * value[0] for (name, count), value in zip(columns, values))
        leakage = sum(count * value[1] for (name, count), value in zip(columns, values))
        rows.append([label] + [mw(count * (value[0] + value[1])) for (name, count), value in zip(columns, values)]
                    + [mw(dynamic), mw(leakage), mw(dynamic + leakage), percent(dynamic + leakage, chip_total)])
        return dynamic, leakage

    for part in PARTS:
        add(PART_NAMES[part], [levels[name].parts[part][1:] for name, _ in columns])
    cells = add("standard cells", [
        (sum(levels[name].parts[p][1] for p in PARTS), sum(levels[name].parts[p][2] for p in PARTS))
        for name, _ in columns])
    liberty = add("SRAMs, Liberty view (estimate)",
                  [(0.0, 0.0)] + [(levels[name].macro_dynamic(), levels[name].macro_leakage()) for name, _ in columns[1:]])
    stated = sum(count * levels[name].macro_stated() for name, count in columns[1:])
    rows.append(["SRAMs, power.macro_mw (estimate)", "", mw(PARTITIONS["wfec_slice"] * levels["wfec_slice"].macro_stated()),
                 mw(levels["wfec_ctrl"].macro_stated()), "", "", mw(stated), percent(stated, chip_total)])
    rows.append(["chip", mw(top.cells()), mw(PARTITIONS["wfec_slice"] * levels["wfec_slice"].total()),
                 mw(levels["wfec_ctrl"].total()), mw(cells[0] + liberty[0]), mw(cells[1] + liberty[1]),
                 mw(chip_total), "100.0"])
    return table(["part", "top", "4 slices", "control", "dynamic", "leakage", "total", "%"], rows)


class Lines(list):
    def paragraph(self, text):
        self.extend(textwrap.wrap(text, 78) + [""])


def write(levels, folder):
    top = levels["wfec"]
    lines = Lines()
    lines.paragraph("Workload power at TT in mW, from the whole sign-off runs in ``%s`` (%.0f ns of the top-level "
                    "workload). Dynamic power is internal plus switching power." % (folder, top.report["workload_ns"]))

    def heading(text):
        lines.extend([text, "~" * len(text), ""])

    heading("Chip: the top's own cells, four slices and control")
    lines.extend(chip_table(levels))
    cells = top.cells() + sum(count * levels[name].cells() for name, count in PARTITIONS.items())
    lines.paragraph("Standard cells of the chip: %.3f mW." % cells)

    titles = {"wfec": "Top (wfec), without the partitions", "wfec_slice": "One slice (wfec_slice)",
              "wfec_ctrl": "Control (wfec_ctrl)"}
    for name in LEVELS:
        level = levels[name]
        heading(titles[name])
        lines.extend(level_table(level, "partitions, power.macro_mw" if name == "wfec" else "SRAMs"))
        lines.paragraph("Buffers and inverters on data nets (repair and hold), within combinational logic: "
                        "%d cells, %.3f mW." % tuple(level.data_repeaters))
        lines.extend(group_table(level))
    lines.paragraph("Units are hierarchy prefixes with array indices folded. A group is clocked from a gate or "
                    "straight from the tree, as its flops' clock pins trace back through buffers and inverters. "
                    "Clock on is the mean of the flops' clock pin toggles against two a cycle of their clock "
                    "(%.3f ns for clk), so a partition's tree flops show how long its root gate is open. "
                    "SRAM figures rest on typical-only views and are estimates." % top.report["period_clk_ns"])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="folder with LEVEL/report.json of each level's whole run")
    parser.add_argument("output", help="reStructuredText fragment to write")
    parser.add_argument("--config", default="signoff", help="folder of the sign-off configurations")
    arguments = parser.parse_args()
    try:
        levels = {name: Level(arguments.signoff_dir, name, arguments.config) for name in LEVELS}
        text = write(levels, arguments.signoff_dir)
    except Fault as fault:
        print("power breakdown: FAIL %s" % fault)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    for name in LEVELS:
        print("power breakdown: %s %.3f mW, standard cells %.3f mW" % (
            name, levels[name].total(), levels[name].cells()))
    print("power breakdown: written to %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
