#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_in to scan_out."""

import csv
import re
import sys

USAGE = "usage: scan_chains.py [--table CHAINS.csv | --write-table CHAINS.csv] LEVEL HEADER.svh NETLIST...\n"

TABLE_FIELDS = ["chain", "clock", "level", "instance", "partition_chain", "partition_flops", "top_flops", "flops"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
AND_GATE = re.compile(r"^AND2x")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.sinks = {}
        self.alias = {}
        self.instances = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(word):
    if word.startswith("\\"):
        plain = word[1:]
        return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else word
    return word


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            tokens = TOKEN.findall(strip_comments(source.read()))
        module = None
        statement = []
        for token in tokens:
            if token == "endmodule" and not statement:
                module = None
            elif token != ";":
                statement.append(token)
            elif statement[0] == "module":
                module = Module(statement[1])
                modules[module.name] = module
                statement = []
            else:
                if module is not None:
                    read_statement(module, statement)
                statement = []
    return modules


def read_statement(module, statement):
    word = statement[0]
    if word in ("input", "output", "inout", "wire"):
        declare(module, statement)
    elif word == "assign":
        equal = statement.index("=")
        left = bits(module, statement[1:equal])
        right = bits(module, statement[equal + 1:])
        for target, origin in zip(left, right):
            union(module, target, origin)
    else:
        instance(module, statement)


def declare(module, statement):
    kind = statement[0]
    rest = statement[1:]
    width = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        width = (int(rest[1]), int(rest[3]))
        rest = rest[close + 1:]
    for word in rest:
        if word == ",":
            continue
        name = net_name(word)
        if width:
            module.ranges[name] = width
        if kind != "wire":
            module.directions[name] = kind


def bits(module, words):
    """Bit names of a connection, most significant first."""
    words = [w for w in words if w not in ("(", ")")]
    if not words:
        return []
    if words[0] == "{":
        result = []
        depth = 0
        item = []
        for word in words[1:]:
            if word == "{":
                depth += 1
            if word == "}" and depth == 0:
                break
            if word == "}":
                depth -= 1
            if word == "," and depth == 0:
                result += bits(module, item)
                item = []
            else:
                item.append(word)
        return result + bits(module, item)
    if "'" in words[0]:
        size = int(words[0].split("'")[0])
        return ["constant"] * size
    name = net_name(words[0])
    if len(words) >= 4 and words[1] == "[":
        if words[3] == ":":
            high, low = int(words[2]), int(words[4])
        else:
            return ["%s[%s]" % (name, words[2])]
    elif name in module.ranges:
        high, low = module.ranges[name]
    else:
        return [name]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def find(module, net):
    while module.alias.get(net, net) != net:
        net = module.alias[net]
    return net


def union(module, first, second):
    first = find(module, first)
    second = find(module, second)
    if first != second:
        module.alias[first] = second


def instance(module, statement):
    master = statement[0]
    name = net_name(statement[1])
    pins = {}
    position = 3
    while position < len(statement):
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = statement[position + 3:end]
            position = end + 1
        else:
            position += 1
    module.instances[name] = (master, pins)


def connect(module, partitions):
    """Net of every pin bit, with the sinks that a chain may take."""
    for name, (master, pins) in module.instances.items():
        for pin, words in pins.items():
            nets = bits(module, words)
            names = [pin]
            if master in partitions and pin in partitions[master].ranges:
                high, low = partitions[master].ranges[pin]
                step = -1 if high >= low else 1
                names = ["%s[%d]" % (pin, index) for index in range(high, low + step, step)]
            for pin_bit, net in zip(names, nets):
                if net == "constant":
                    continue
                module.sinks.setdefault(net, []).append((name, master, pin_bit))


def sinks_of(module, net):
    root = find(module, net)
    return module.sinks_by_root.get(root, []), module.ports_by_root.get(root, [])


def prepare(module, partitions):
    connect(module, partitions)
    module.sinks_by_root = {}
    for net, sinks in module.sinks.items():
        module.sinks_by_root.setdefault(find(module, net), []).extend(sinks)
    module.ports_by_root = {}
    for port, direction in module.directions.items():
        if direction != "output":
            continue
        for bit in bits(module, [port]):
            module.ports_by_root.setdefault(find(module, bit), []).append(bit)


def output_net(module, instance_name, pin):
    master, pins = module.instances[instance_name]
    nets = bits(module, pins.get(pin, []))
    return nets[0] if nets else None


# The scan output gate: an AND whose other input is scan_en, or a buffered
# copy of it, passes the chain in shift mode
def enable_tree(module):
    if getattr(module, "enable_roots", None) is None:
        seen = set()
        roots = set()
        frontier = [("scan_en", 0)]
        while frontier:
            net, parity = frontier.pop()
            root = find(module, net)
            if (root, parity) in seen:
                continue
            seen.add((root, parity))
            if parity == 0:
                roots.add(root)
            for name, master, pin in module.sinks_by_root.get(root, []):
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    following = output_net(module, name, "Y")
                    if following:
                        frontier.append((following, parity ^ (1 if INVERTER.match(master) else 0)))
        module.enable_roots = roots
    return module.enable_roots


def enabled_by_scan(module, instance_name, pin):
    other = output_net(module, instance_name, "B" if pin == "A" else "A")
    return other is not None and find(module, other) in enable_tree(module)


def partition_output(module, instance_name, pin_bit, partitions):
    master, pins = module.instances[instance_name]
    pin, index = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit.replace("scan_in", "scan_out")).groups()
    nets = bits(module, pins.get(pin, []))
    high, low = partitions[master].ranges.get(pin, (len(nets) - 1, 0))
    position = high - int(index) if high >= low else int(index) - high
    return nets[position] if 0 <= position < len(nets) else None


# A chain runs from scan_in[i] through buffers and inverters to the SI pin of a
# scan flop, from its QN on to the next, and ends at scan_out[i]. At the top it
# may enter a partition at scan_in[j], and goes on from the partition's
# scan_out[j] with the partition's own chain j counted in.
def trace(module, chain, partitions, traced):
    """Flops and inversion of one chain, or an error."""
    net = "scan_in[%d]" % chain
    flops = 0
    inverted = 0
    passes = []
    shares = []
    members = []
    seen = set()
    last = None
    # Whether the last flop reaches the port through a gate that scan_en
    # holds closed, so that scan_out stays 0 while scan_en is 0
    gated = 0
    while True:
        # Every endpoint that the net reaches through buffers and inverters
        endpoints = []
        frontier = [(net, inverted, gated)]
        visited = set()
        while frontier:
            current, parity, closed = frontier.pop()
            root = find(module, current)
            if root in visited:
                continue
            visited.add(root)
            sinks, ports = sinks_of(module, current)
            for port in ports:
                if port.startswith("scan_out["):
                    endpoints.append(("port", port, parity, closed))
            for name, master, pin in sinks:
                if SCAN_FLOP.match(master) and pin == "SI":
                    endpoints.append(("flop", name, parity, 0))
                elif master in partitions and pin.startswith("scan_in["):
                    endpoints.append(("partition", (name, pin), parity, 0))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    following = output_net(module, name, "Y")
                    if following:
                        frontier.append((following, parity ^ (1 if INVERTER.match(master) else 0), closed))
                elif pin in ("A", "B") and AND_GATE.match(master) and enabled_by_scan(module, name, pin):
                    following = output_net(module, name, "Y")
                    if following:
                        frontier.append((following, parity, 1))
        if len(endpoints) != 1:
            where = "after %d flops" % flops
            if not endpoints:
                return None, "chain %d ends at net %s %s without reaching a scan input or scan_out" % (chain, net, where)
            return None, "chain %d forks at net %s %s into %s" % (
                chain, net, where, ", ".join(str(e[1]) for e in endpoints[:4]))
        kind, target, inverted, gated = endpoints[0]
        if kind == "port":
            if target != "scan_out[%d]" % chain:
                return None, "chain %d arrives at %s" % (chain, target)
            return {"flops": flops, "inverted": inverted, "passes": passes, "shares": shares,
                    "members": members, "last": last, "gated": gated}, None
        if kind == "flop":
            if target in seen:
                return None, "chain %d loops at %s" % (chain, target)
            seen.add(target)
            members.append(target)
            last = target.lstrip("\\")
            flops += 1
            inverted ^= 1
            net = output_net(module, target, "QN")
            if net is None:
                return None, "chain %d stops at %s, whose QN is open" % (chain, target)
            continue
        name, pin = target
        master = module.instances[name][0]
        index = int(re.search(r"\[(\d+)\]", pin).group(1))
        inner = traced.get(master, {}).get(index)
        if inner is None:
            return None, "chain %d enters %s (%s) on %s, whose chain %d is unknown" % (chain, name, master, pin, index)
        flops += inner["flops"]
        inverted ^= inner["inverted"]
        gated = inner["gated"]
        last = "%s.%s" % (name.lstrip("\\"), inner["last"])
        passes.append("%s.%s" % (name.lstrip("\\"), pin))
        shares.append((master, name.lstrip("\\"), index, inner["flops"]))
        net = partition_output(module, name, pin, partitions)
        if net is None:
            return None, "chain %d: %s has no scan_out[%d]" % (chain, name, index)


def chain_count(module):
    high, low = module.ranges.get("scan_in", (0, 0))
    return abs(high - low) + 1


def read_table(path):
    """Rows of the chain table by chain number, or an error."""
    try:
        with open(path, newline="") as source:
            rows = list(csv.reader(source))
    except OSError as error:
        return None, "no chain table %s (%s)" % (path, error.strerror)
    if not rows or rows[0] != TABLE_FIELDS:
        return None, "%s does not begin with the header %s" % (path, ",".join(TABLE_FIELDS))
    table = {}
    for line, row in enumerate(rows[1:], 2):
        where = "line %d of %s" % (line, path)
        if len(row) != len(TABLE_FIELDS):
            return None, "%s has %d fields, not %d" % (where, len(row), len(TABLE_FIELDS))
        entry = dict(zip(TABLE_FIELDS, row))
        try:
            for field in ("chain", "partition_flops", "top_flops", "flops"):
                entry[field] = int(entry[field])
            entry["partition_chain"] = int(entry["partition_chain"]) if entry["partition_chain"] else None
        except ValueError:
            return None, "%s holds a count that is not a number" % where
        if (entry["instance"] == "") != (entry["partition_chain"] is None):
            return None, "%s gives an instance without a partition chain, or the reverse" % where
        if entry["instance"] == "" and entry["partition_flops"]:
            return None, "%s gives partition flops without a partition" % where
        if entry["partition_flops"] + entry["top_flops"] != entry["flops"]:
            return None, "%s: %d and %d flops do not make %d" % (
                where, entry["partition_flops"], entry["top_flops"], entry["flops"])
        if entry["chain"] in table:
            return None, "%s repeats chain %d" % (where, entry["chain"])
        table[entry["chain"]] = entry
    return table, None


def compare_top(chains, table):
    """Differences between the top's chains and the table, one line a chain."""
    faults = []
    for chain, result in enumerate(chains):
        if result is None:
            continue
        row = table.get(chain)
        if row is None:
            faults.append("chain %d: no row in the table" % chain)
            continue
        wanted = "none"
        if row["instance"]:
            wanted = "%s %s chain %d" % (row["level"], row["instance"], row["partition_chain"])
        found = ", ".join("%s %s chain %d" % share[:3] for share in result["shares"]) or "none"
        if result["flops"] != row["flops"]:
            faults.append("chain %d: %d flops, the table gives %d" % (chain, result["flops"], row["flops"]))
        elif found != wanted:
            faults.append("chain %d: passes partition %s, the table gives %s" % (chain, found, wanted))
        elif result["shares"] and result["shares"][0][3] != row["partition_flops"]:
            faults.append("chain %d: %d flops in %s, the table gives %d" % (
                chain, result["shares"][0][3], row["instance"], row["partition_flops"]))
    for chain in sorted(set(table) - set(range(len(chains)))):
        faults.append("chain %d: in the table, not in the netlist" % chain)
    return faults


def compare_partition(level, chains, table):
    """Differences between a partition's own chains and the table's rows of that level."""
    faults = []
    rows = [row for row in table.values() if row["level"] == level and row["partition_chain"] is not None]
    for chain, result in enumerate(chains):
        if result is None:
            continue
        counts = sorted({row["partition_flops"] for row in rows if row["partition_chain"] == chain})
        if not counts:
            faults.append("chain %d: no row of %s chain %d in the table" % (chain, level, chain))
        elif counts != [result["flops"]]:
            faults.append("chain %d: %d flops, the table gives %s" % (
                chain, result["flops"], " and ".join(str(count) for count in counts)))
    for chain in sorted({row["partition_chain"] for row in rows} - set(range(len(chains)))):
        faults.append("chain %d: in the table for %s, not in the netlist" % (chain, level))
    return faults


# The clock port that reaches a flop's clock pin through buffers, inverters
# and clock gates
def clock_of(module, flop):
    if getattr(module, "drivers", None) is None:
        module.drivers = {}
        for name, (master, pins) in module.instances.items():
            for pin in ("Y", "GCLK"):
                nets = bits(module, pins.get(pin, []))
                if nets:
                    module.drivers[find(module, nets[0])] = (name, master)
    net = output_net(module, flop, "CLK")
    for _step in range(64):
        if net is None:
            return None
        root = find(module, net)
        if root in ("clk", "reg_clk"):
            return root
        name, master = module.drivers.get(root, (None, ""))
        if BUFFER.match(master) or INVERTER.match(master):
            net = output_net(module, name, "A")
        elif master.startswith("ICG"):
            net = output_net(module, name, "CLK")
        else:
            return None
    return None


def write_table(path, module, chains):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(TABLE_FIELDS)
        for chain, result in enumerate(chains):
            share = result["shares"][0] if result["shares"] else None
            own = [member for member in result["members"]]
            clock = clock_of(module, own[0]) if own else "clk"
            writer.writerow([chain, clock, share[0] if share else module.name, share[1] if share else "",
                             share[2] if share else "", share[3] if share else 0,
                             len(own), result["flops"]])


def main(arguments):
    table_path = None
    written_table = None
    if arguments[:1] == ["--table"] and len(arguments) > 1:
        table_path = arguments[1]
        arguments = arguments[2:]
    elif arguments[:1] == ["--write-table"] and len(arguments) > 1:
        written_table = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.stderr.write(USAGE)
        return 2
    level, header, paths = arguments[0], arguments[1], arguments[2:]
    modules = read_netlists(paths)
    if level not in modules:
        print("scan chains: FAILED, no module %s in %s" % (level, " ".join(paths)))
        return 1

    # Partitions first, so that the top can count their chains in
    top = modules[level]
    used = {master for master, _pins in top.instances.values()}
    partitions = {name: module for name, module in modules.items() if name != level and name in used}
    traced = {}
    errors = []
    for name, module in sorted(partitions.items()):
        prepare(module, {})
        traced[name] = {}
        for chain in range(chain_count(module)):
            result, error = trace(module, chain, {}, traced)
            if error:
                errors.append("%s: %s" % (name, error))
            else:
                traced[name][chain] = result
    prepare(top, partitions)
    chains = []
    for chain in range(chain_count(top)):
        result, error = trace(top, chain, partitions, traced)
        if error:
            errors.append("%s: %s" % (level, error))
            chains.append(None)
            continue
        chains.append(result)
        # At the top every chain must reach its port through a gate that
        # scan_en closes, so that no port shows a flop without reset in func
        if partitions and not result["gated"]:
            errors.append("%s: chain %d reaches scan_out[%d] through no gate that scan_en closes" % (
                level, chain, chain))
        through = " through " + ", ".join(result["passes"]) if result["passes"] else ""
        print("chain %d: %d flops, %s%s, last %s%s" % (
            chain, result["flops"], "inverting" if result["inverted"] else "not inverting", through,
            result["last"], ", gated by scan_en" if result["gated"] else ""))

    # Chain table of the specification
    # At the top every chain is held to its row, with its partition's share;
    # a partition's own chains to the rows of that level
    faults = []
    if table_path is not None:
        table, error = read_table(table_path)
        if error:
            faults.append(error)
        elif partitions:
            faults = compare_top(chains, table)
        else:
            faults = compare_partition(level, chains, table)

    for error in errors + faults:
        print("FAIL  " + error)
    if errors or faults:
        print("scan chains of %s: FAILED, %d faults" % (level, len(errors) + len(faults)))
        return 1
    if table_path is not None:
        print("ok    %d chains as %s gives them" % (len(chains), table_path))
    if written_table is not None:
        if not partitions:
            print("scan chains: FAILED, the chain table is written from the top's netlist")
            return 1
        write_table(written_table, top, chains)
        print("chain table of %s written to %s" % (level, written_table))

    lengths = ", ".join(str(c["flops"]) for c in chains)
    inversions = ", ".join(str(c["inverted"]) for c in chains)
    # A partition gates every chain's output with scan_en; at the top, the
    # chains that end in a partition are held by its gates
    gates = ", ".join(str(1 if level != "wfec" else c["gated"]) for c in chains)
    clocks = top.directions.get("reg_clk") == "input"
    with open(header, "w") as out:
        out.write("// Written by scan_chains.py from the netlist of %s\n" % level)
        out.write("`define SCAN_LEVEL %s\n" % level)
        if clocks:
            out.write("`define SCAN_REG_CLOCK\n")
        out.write("localparam int CHAINS = %d;\n" % len(chains))
        out.write("localparam int CHAIN_FLOPS [CHAINS] = '{%s};\n" % lengths)
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % inversions)
        out.write("localparam bit CHAIN_GATED [CHAINS] = '{%s};\n" % gates)
    print("scan chains of %s: %d chains, %d flops" % (level, len(chains), sum(c["flops"] for c in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
