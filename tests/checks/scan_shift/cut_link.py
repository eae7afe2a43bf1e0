#!/usr/bin/env python3
"""Copy of a stitched netlist with one link of a scan chain cut."""

import re
import sys

import scan_chains

USAGE = "usage: cut_link.py LEVEL CHAIN NETLIST OUTPUT.v [PARTITION_NETLIST...]\n"


def main(arguments):
    if len(arguments) < 4 or not arguments[1].isdigit():
        sys.stderr.write(USAGE)
        return 2
    level, chain = arguments[0], int(arguments[1])
    netlist, output, others = arguments[2], arguments[3], arguments[4:]
    with open(netlist) as source:
        text = source.read()

    # Chain as the tracer sees it, the partitions' chains counted in
    modules = scan_chains.read_netlists([netlist] + others)
    if level not in modules:
        print("cut_link: no module %s in %s" % (level, netlist))
        return 1
    top = modules[level]
    used = {master for master, _pins in top.instances.values()}
    partitions = {name: module for name, module in modules.items() if name != top.name and name in used}
    traced = {}
    for name, module in partitions.items():
        scan_chains.prepare(module, {})
        traced[name] = {}
        for index in range(scan_chains.chain_count(module)):
            result, _error = scan_chains.trace(module, index, {}, traced)
            traced[name][index] = result
    scan_chains.prepare(top, partitions)
    result, error = scan_chains.trace(top, chain, partitions, traced)
    if error:
        print("cut_link: %s" % error)
        return 1
    if not result["members"]:
        print("cut_link: chain %d holds no flop of %s" % (chain, top.name))
        return 1

    # The middle flop of the top's part of the chain takes a constant on SI
    flop = result["members"][len(result["members"]) // 2]
    start = re.search(r"(?<=\s)%s(?=[\s(])" % re.escape(flop), text)
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", text[start.end():end], count=1)
    if count != 1:
        print("cut_link: %s has no SI pin" % flop)
        return 1
    with open(output, "w") as out:
        out.write(text[:start.end()] + statement + text[end:])
    print("cut_link: chain %d cut at the SI pin of %s, flop %d of %d in %s" % (
        chain, flop.lstrip("\\"), len(result["members"]) // 2 + 1, len(result["members"]), top.name))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
