#!/usr/bin/env python3
"""Print the clock report's insertion delay tables from a finished build."""

import argparse
import json
import re
import statistics
from pathlib import Path

PARTITIONS = [("slice", "wfec_slice", "u_slice0"), ("control", "wfec_ctrl", "u_ctrl")]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}", f"{max(values) - min(values):.1f}"


def gated_registers(netlist):
    # Walk each register's clock back through buffers and inverters to a gate or the port.
    driver = {}
    clock_of = {}
    for cell, name, body in INSTANCE.findall(netlist.read_text()):
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\")
        if cell.startswith("ICG"):
            driver[pins["GCLK"]] = ("gate", None)
        elif cell.startswith(("BUF", "INV", "CKINV", "HB")) and "Y" in pins:
            driver[pins["Y"]] = ("buffer", pins.get("A"))
        if "CLK" in pins and not cell.startswith("ICG"):
            clock_of[name + "/CLK"] = pins["CLK"]
    gated = set()
    for sink, net in clock_of.items():
        while net in driver and driver[net][0] == "buffer":
            net = driver[net][1]
        if net in driver:
            gated.add(sink)
    return gated


def read_flat_sinks(path):
    summary = {}
    ports = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[-4].isdigit():
            summary[(fields[0], " ".join(fields[1:-4]))] = [float(value) for value in fields[-3:]] + [int(fields[-4])]
        elif len(fields) == 4 and fields[1] == "port":
            ports.add(fields[2])
    return summary, ports


def partitions_alone(build, ports):
    rows = []
    notes = []
    for label, level, instance in PARTITIONS:
        gated = gated_registers(build / level / "final.v")
        groups = {"port registers": [], "gated registers": [], "free registers": [], "SRAM clock pins": []}
        for line in (build / level / "reports" / "clock_sinks.txt").read_text().splitlines()[1:]:
            sink, kind, slow, fast = line.split()
            if kind == "sram":
                group = "SRAM clock pins"
            elif f"{instance}/{sink}" in ports:
                group = "port registers"
            elif sink in gated:
                group = "gated registers"
            else:
                group = "free registers"
            groups[group].append((float(slow), float(fast)))
        groups["every sink"] = [value for values in groups.values() for value in values]
        for group, values in groups.items():
            rows.append([label, group, f"{len(values):,}", *span([v[0] for v in values]), *span([v[1] for v in values])])

        # The sink file is rounded to 0.1 ps, so the skew over every sink comes from the check itself.
        check = (build / level / "check_clock.log").read_text()
        rows[-1][4], rows[-1][6] = (re.search(rf"{corner}: skew (\S+) ps", check).group(1) for corner in ("ss", "ff"))
        registers = [value for group, values in groups.items() if group not in ("SRAM clock pins", "every sink") for value in values]
        notes.append(f"{label}: {len(gated):,} gated flops in the netlist, register mean "
                     f"{statistics.fmean(v[0] for v in registers):.1f} ps at SS and {statistics.fmean(v[1] for v in registers):.1f} ps at FF")
    return table(["partition", "sinks", "count", "SS", "spread", "FF", "spread"], rows) + "\n\n" + "\n".join(notes)


def partitions_in_top(build):
    pattern = re.compile(r"final clock (ss|ff) (\S+): pin (\S+) to (\S+) ps, slew \S+ ps, inside (\S+) to (\S+) ps, registers (\S+) to (\S+) ps")
    rows = []
    notes = []
    for line in (build / "wfec" / "finish.log").read_text().splitlines():
        found = pattern.match(line)
        if found:
            corner, instance, *values = found.groups()
            rows.append([instance, corner.upper(), *(f"{values[i]} to {values[i + 1]}" for i in (0, 2, 4))])
        elif line.startswith("final clock") and "apart" in line:
            notes.append(line)
    return table(["instance", "corner", "clock pin", "inside", "registers"], rows) + "\n\n" + "\n".join(notes)


def top_registers(build):
    checks = json.loads((build / "signoff" / "wfec" / "report.json").read_text())["checks"]["clocks"]["items"]
    port_skew = {}
    for item in checks:
        found = re.match(r"port_skew/func/(SS|FF)/(\w+)", item["name"])
        if found:
            within = float(item["text"].split()[0]) * 1000
            count = int(re.search(r"of (\d+) port registers", item["text"]).group(1))
            port_skew[found.groups()] = (within, count)
    arrivals = {}
    for corner in ("SS", "FF"):
        for line in (build / "signoff" / "wfec" / "timing" / "func" / corner / "sta.tsv").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "sink":
                arrivals.setdefault((corner, fields[1]), []).append(float(fields[3]) * 1000)
    rows = []
    for clock in ("clk", "reg_clk"):
        slow, fast = arrivals[("SS", clock)], arrivals[("FF", clock)]
        rows.append([f"``{clock}`` registers ({len(slow):,})", span(slow)[0], span(fast)[0]])
        rows.append([f"mean arrival, ``{clock}``", f"{statistics.fmean(slow):.1f}", f"{statistics.fmean(fast):.1f}"])
        count = port_skew[("SS", clock)][1]
        rows.append([f"``{clock}`` port registers ({count:,})", f"within {port_skew[('SS', clock)][0]:.1f} of the mean",
                     f"within {port_skew[('FF', clock)][0]:.1f} of the mean"])
    return table(["sinks", "SS", "FF"], rows)


def flat(build):
    slow, _ = read_flat_sinks(build / "handoff" / "clock_sinks_ss.txt")
    fast, _ = read_flat_sinks(build / "handoff" / "clock_sinks_ff.txt")
    rows = []
    order = ["u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_ctrl", "top", "design"]
    for key, (early, late, skew, count) in sorted(slow.items(), key=lambda item: order.index(item[0][0])):
        fast_early, fast_late, fast_skew, _ = fast[key]
        rows.append([*key, f"{count:,}", f"{early:.1f} to {late:.1f}", f"{skew:.1f}",
                     f"{fast_early:.1f} to {fast_late:.1f}", f"{fast_skew:.1f}"])
    spreads = []
    for corner in ("SS", "FF"):
        for line in (build / "flat_timing" / f"func_{corner}.log").read_text().splitlines():
            found = re.search(r"(grant|egress) setup slack .* up to (\S+) ps apart", line)
            if found:
                spreads.append(f"{corner} {found.group(1)}: arrivals at both ends up to {found.group(2)} ps apart")
    return table(["where", "sinks", "count", "SS", "skew", "FF", "skew"], rows) + "\n\n" + "\n".join(spreads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    build = parser.parse_args().build
    _, ports = read_flat_sinks(build / "handoff" / "clock_sinks_ss.txt")
    for title, text in [("Partitions on their own", partitions_alone(build, ports)),
                        ("Partitions in the top", partitions_in_top(build)),
                        ("The top's own registers", top_registers(build)),
                        ("Flat, over both levels", flat(build))]:
        print(f"{title}\n\n{text}\n")


if __name__ == "__main__":
    main()
