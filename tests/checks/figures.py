#!/usr/bin/env python3
"""Targets of the specification that sign-off computes figures for but does not judge.

    figures.py SIGNOFF_DIR IDLE_DIR [CONFIG]

SIGNOFF_DIR holds each level's whole sign-off run (LEVEL/report.json), and
IDLE_DIR each level's power over the idle run's quiet window
(LEVEL/report.json, from tests/checks/idle_power/LEVEL.toml). Checked:

- no-loss latency at most 18 cycles and throughput at least 816 Gb/s, from
  the top's bench;
- static IR drop at most 1% of the supply in each partition and 2% at the top;
- standard-cell power over the idle window at most 15% of that over the
  workload, in each level and over the whole chip (the top's own cells, four
  slices and control). Standard-cell power is a level's power less what its
  macros (SRAMs, and the partitions at the top) draw;
- standard-cell power under load at most 2.8 mW in control and 57.3 mW over
  the whole chip, the power goals of release 1.1;
- the partitions' power that the top's configuration (CONFIG, by default
  signoff/wfec.toml) gives for its drop: each partition's standard-cell
  power under load plus the specification's SRAM power, within 2%.

A missing file or figure fails.
"""

import json
import os
import sys
import tomllib

LEVELS = ("wfec", "wfec_slice", "wfec_ctrl")
SLICES = 4
LATENCY_MAX_CYCLES = 18
THROUGHPUT_MIN_GBPS = 816.0
IR_MAX_PCT = {"wfec": 2.0, "wfec_slice": 1.0, "wfec_ctrl": 1.0}
IDLE_MAX_PCT = 15.0
SRAM_MW = {"wfec_slice": 6 * 2.5, "wfec_ctrl": 2 * 0.8}
PARTITION_POWER_TOLERANCE = 0.02
LOAD_MAX_MW = {"wfec_ctrl": 2.8}
CHIP_LOAD_MAX_MW = 57.3

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def ok(text):
    print("ok   " + text)


def figures(folder, level):
    path = os.path.join(folder, level, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle).get("figures", {}), path
    except (OSError, ValueError) as error:
        fail("%s: %s" % (path, error))
        return None, path


def figure(found, path, name):
    if found is None:
        return None
    value = found.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        fail("%s has no figure %s" % (path, name))
        return None
    return float(value)


def cell_power(found, path):
    total = figure(found, path, "power_mw")
    macros = figure(found, path, "macro_power_mw")
    if total is None or macros is None:
        return None
    return total - macros


def main(arguments):
    if len(arguments) not in (2, 3):
        print(__doc__)
        return 2
    signoff_dir, idle_dir = arguments[:2]
    config = arguments[2] if len(arguments) == 3 else "signoff/wfec.toml"

    top, top_path = figures(signoff_dir, "wfec")
    latency = figure(top, top_path, "bench_no_loss_latency_cycles")
    if latency is not None:
        text = "no-loss latency %.0f cycles, at most %d" % (latency, LATENCY_MAX_CYCLES)
        (ok if latency <= LATENCY_MAX_CYCLES else fail)(text)
    throughput = figure(top, top_path, "bench_throughput_gbps")
    if throughput is not None:
        text = "throughput %.1f Gb/s, at least %.0f" % (throughput, THROUGHPUT_MIN_GBPS)
        (ok if throughput >= THROUGHPUT_MIN_GBPS else fail)(text)

    load = {}
    idle = {}
    for level in LEVELS:
        found, path = figures(signoff_dir, level)
        drop = figure(found, path, "ir_drop_pct")
        if drop is not None:
            text = "%s: static IR drop %.2f%%, at most %.1f%%" % (level, drop, IR_MAX_PCT[level])
            (ok if drop <= IR_MAX_PCT[level] else fail)(text)
        load[level] = cell_power(found, path)
        quiet, quiet_path = figures(idle_dir, level)
        idle[level] = cell_power(quiet, quiet_path)
        if load[level] is not None and idle[level] is not None:
            if load[level] <= 0:
                fail("%s: standard-cell power under load is %.3f mW" % (level, load[level]))
                continue
            share = 100.0 * idle[level] / load[level]
            text = "%s: standard-cell power idle %.3f mW, under load %.3f mW, %.1f%%, at most %.0f%%" % (
                level, idle[level], load[level], share, IDLE_MAX_PCT)
            (ok if share <= IDLE_MAX_PCT else fail)(text)
        if level in LOAD_MAX_MW and load[level] is not None:
            text = "%s: standard-cell power under load %.3f mW, at most %.1f mW" % (
                level, load[level], LOAD_MAX_MW[level])
            (ok if load[level] <= LOAD_MAX_MW[level] else fail)(text)

    try:
        with open(config, "rb") as handle:
            stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("%s: %s" % (config, error))
        stated = {}
    for level in SRAM_MW:
        if load[level] is None:
            continue
        expected = load[level] + SRAM_MW[level]
        value = stated.get(level)
        if not isinstance(value, (int, float)):
            fail("%s gives no power.macro_mw.%s" % (config, level))
            continue
        text = "%s: %s counts %.2f mW for the drop, cells under load and SRAMs give %.2f mW" % (
            level, config, value, expected)
        (ok if abs(value - expected) <= PARTITION_POWER_TOLERANCE * expected else fail)(text)

    counts = {"wfec": 1, "wfec_slice": SLICES, "wfec_ctrl": 1}
    if all(load[level] is not None and idle[level] is not None for level in LEVELS):
        chip_load = sum(counts[level] * load[level] for level in LEVELS)
        chip_idle = sum(counts[level] * idle[level] for level in LEVELS)
        if chip_load <= 0:
            fail("chip: standard-cell power under load is %.3f mW" % chip_load)
        else:
            share = 100.0 * chip_idle / chip_load
            text = "chip: standard-cell power idle %.3f mW, under load %.3f mW, %.1f%%, at most %.0f%%" % (
                chip_idle, chip_load, share, IDLE_MAX_PCT)
            (ok if share <= IDLE_MAX_PCT else fail)(text)
        text = "chip: standard-cell power under load %.3f mW, at most %.1f mW" % (
            chip_load, CHIP_LOAD_MAX_MW)
        (ok if chip_load <= CHIP_LOAD_MAX_MW else fail)(text)

    if failures:
        print("figure check: %d failures" % len(failures))
        return 1
    print("figure check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
