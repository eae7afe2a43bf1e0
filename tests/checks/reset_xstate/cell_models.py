#!/usr/bin/env python3
"""Four-state simulation models of the kit's standard cells, written from Liberty."""

import gzip
import re
import sys

USAGE = "usage: cell_models.py OUT.v LIBERTY... [--lef LEF...]\n"

# Flops change 10 ps after their clock edge and everything else at once, so
# that a clock tree of zero-delay buffers never races the data of the flops
# that it clocks
CLOCK_TO_OUTPUT = "0.010"

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty reading
def read_liberty(path, cells):
    stack = []
    cell = None
    with open_text(path) as source:
        for line in source:
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line)
            opens = line.count("{")
            group = GROUP.match(line)
            if group:
                opens -= 1
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "order": [], "state": None, "kind": None}
                    cells[name] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"][name] = {}
                    cell["order"].append(name)
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    variables = [v.strip() for v in name.split(",")]
                    cell["state"] = {"kind": kind, "variables": variables}
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    where = stack[-1][0]
                    if where == "cell" and key == "clock_gating_integrated_cell":
                        cell["kind"] = value
                    elif where == "pin" and len(stack) == 3:
                        cell["pins"][stack[-1][1]][key] = value
                    elif where in ("ff", "latch") and len(stack) == 3:
                        cell["state"][key] = value
            stack.extend([("", "")] * opens)
            for _ in range(line.count("}")):
                kind, _name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None


def read_lef_cells(path):
    """Cells of a LEF with their signal pins."""
    cells = {}
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = []
            elif words[0] == "PIN" and name:
                cells[name].append(words[1])
            elif words[0] == "USE" and name and words[1].rstrip(";") in ("POWER", "GROUND"):
                if cells[name]:
                    cells[name].pop()
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


# Liberty function to Verilog expression
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1

    def peek():
        return tokens[0] if tokens else None

    def take():
        return tokens.pop(0)

    def operand():
        token = take()
        if token == "!":
            return "~" + operand()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError("unbalanced function '%s'" % text)
            value = "(" + inner + ")"
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            value = token
        while peek() == "'":
            take()
            value = "~" + value
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = value + " ^ " + operand()
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = value + " & " + exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = value + " | " + both()
        return value

    result = either()
    if tokens:
        raise ValueError("cannot read function '%s'" % text)
    return result


# Verilog modules
def header(name, cell):
    ports = [p for p in cell["order"] if cell["pins"][p].get("direction") in ("input", "output", "inout")]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for port in ports:
        lines.append("  %s %s;" % (cell["pins"][port]["direction"], port))
    return lines


def outputs(cell, skip=()):
    lines = []
    for port in cell["order"]:
        pin = cell["pins"][port]
        if pin.get("direction") == "output" and port not in skip and "function" in pin:
            lines.append("  assign %s = %s;" % (port, expression(pin["function"])))
    return lines


# An edge that is not known to be one (0 to x, x to 1) leaves the flop unknown
# unless its next state equals its state
def flop(name, cell):
    state = cell["state"]
    first, second = state["variables"]
    lines = header(name, cell)
    lines += [
        "  reg %s;" % first,
        "  reg previous;",
        "  wire clock = %s;" % expression(state["clocked_on"]),
        "  wire next_state = %s;" % expression(state["next_state"]),
    ]
    asynchronous = "clear" in state or "preset" in state
    if asynchronous:
        lines += [
            "  wire clear = %s;" % (expression(state["clear"]) if "clear" in state else "1'b0"),
            "  wire preset = %s;" % (expression(state["preset"]) if "preset" in state else "1'b0"),
            "  wire idle = (clear === 1'b0) && (preset === 1'b0);",
        ]
    else:
        lines.append("  wire idle = 1'b1;")
    lines += [
        "",
        "  always @(clock) begin",
        "    if (idle && previous === 1'b0 && clock === 1'b1)",
        "      %s <= #%s next_state;" % (first, CLOCK_TO_OUTPUT),
        "    else if (idle && ((previous === 1'b0 && clock !== 1'b0) ||",
        "                      (previous !== 1'b0 && previous !== 1'b1 && clock === 1'b1)))",
        "      %s <= #%s (%s === next_state) ? %s : 1'bx;" % (first, CLOCK_TO_OUTPUT, first, first),
        "    previous = clock;",
        "  end",
    ]
    if asynchronous:
        both = {"L": "1'b0", "H": "1'b1", "N": first, "T": "~" + first, "X": "1'bx"}
        lines += [
            "",
            "  always @(clear or preset) begin",
            "    if (clear === 1'b1 && preset === 1'b1)",
            "      %s = %s;" % (first, both[state.get("clear_preset_var1", "X")]),
            "    else if (clear === 1'b1)",
            "      %s = 1'b0;" % first,
            "    else if (preset === 1'b1)",
            "      %s = 1'b1;" % first,
            "    else if ((clear !== 1'b0 && %s !== 1'b0) || (preset !== 1'b0 && %s !== 1'b1))" % (first, first),
            "      %s = 1'bx;" % first,
            "  end",
        ]
    lines.append("  wire %s = ~%s;" % (second, first))
    lines += outputs(cell)
    lines.append("endmodule")
    return lines


def latch(name, cell):
    state = cell["state"]
    first, second = state["variables"]
    lines = header(name, cell)
    lines += [
        "  reg %s;" % first,
        "  wire enable = %s;" % expression(state["enable"]),
        "  wire data = %s;" % expression(state["data_in"]),
        "",
        "  always @(enable or data) begin",
        "    if (enable === 1'b1)",
        "      %s = data;" % first,
        "    else if (enable !== 1'b0 && %s !== data)" % first,
        "      %s = 1'bx;" % first,
        "  end",
        "  wire %s = ~%s;" % (second, first),
    ]
    lines += outputs(cell)
    lines.append("endmodule")
    return lines


def clock_gate(name, cell):
    # Only the latch before a rising-edge AND gate occurs in the kit
    if cell["kind"] != "latch_posedge_precontrol":
        raise ValueError("%s: clock gate of kind %s" % (name, cell["kind"]))
    pins = cell["pins"]
    clock = [p for p in pins if pins[p].get("clock_gate_clock_pin") == "true"][0]
    enables = [p for p in pins if pins[p].get("clock_gate_enable_pin") == "true"
               or pins[p].get("clock_gate_test_pin") == "true"]
    gated = [p for p in pins if pins[p].get("clock_gate_out_pin") == "true"][0]
    lines = header(name, cell)
    lines += [
        "  reg IQ;",
        "  wire data = %s;" % " | ".join(enables),
        "",
        "  // Open while the clock is low",
        "  always @(%s or data) begin" % clock,
        "    if (%s === 1'b0)" % clock,
        "      IQ = data;",
        "    else if (%s !== 1'b1 && IQ !== data)" % clock,
        "      IQ = 1'bx;",
        "  end",
        "  assign %s = %s;" % (gated, expression(pins[gated].get("state_function", "%s & IQ" % clock))),
    ]
    lines += outputs(cell, skip=(gated,))
    lines.append("endmodule")
    return lines


def combinational(name, cell):
    return header(name, cell) + outputs(cell) + ["endmodule"]


def main(arguments):
    if len(arguments) < 2:
        sys.stderr.write(USAGE)
        return 2
    target = arguments[0]
    libraries = arguments[1:]
    lefs = []
    if "--lef" in libraries:
        at = libraries.index("--lef")
        lefs = libraries[at + 1:]
        libraries = libraries[:at]

    cells = {}
    for path in libraries:
        read_liberty(path, cells)

    text = ["// Written by cell_models.py from the kit's Liberty, do not edit", "`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        cell = cells[name]
        if cell["kind"]:
            lines = clock_gate(name, cell)
        elif cell["state"] and cell["state"]["kind"] == "ff":
            lines = flop(name, cell)
        elif cell["state"]:
            lines = latch(name, cell)
        else:
            lines = combinational(name, cell)
        text += lines + [""]

    # Taps, fill and decaps have no Liberty view
    empty = 0
    for path in lefs:
        for name, pins in read_lef_cells(path).items():
            if name not in cells and not pins:
                text += ["module %s;" % name, "endmodule", ""]
                cells[name] = None
                empty += 1

    with open(target, "w") as out:
        out.write("\n".join(text))
    print("cell models: %d cells from %d Liberty files, %d without signal pins"
          % (len(cells) - empty, len(libraries), empty))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
