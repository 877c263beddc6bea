#!/usr/bin/env python3
"""Power of each SRAM macro from its counted activity and the energies of its Liberty."""

import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Failure(Exception):
    pass


def unit(text, base, what):
    match = re.fullmatch(r"\s*([\d.]+)\s*([fpnum]?)" + base + r"\s*", text, re.I)
    if not match:
        raise Failure(f"{what} '{text}' is not read")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


def groups(text, kind):
    """The bodies of every group of one kind, as (name, body) with nested braces kept."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*([^)]*?)\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise Failure(f"unbalanced braces after {kind}({match.group(1)})")
        found.append((match.group(1).strip('"'), text[match.end():position - 1]))
    return found


def table_values(body, kind):
    values = []
    for _, table in groups(body, kind):
        match = re.search(r"values\s*\(([^;]*)\)\s*;?", table)
        if not match:
            raise Failure(f"a {kind} table has no values")
        values += [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", match.group(1))]
    return values


class Macro:
    """Energies of one macro's Liberty, in joules and watts."""

    def __init__(self, path, cell):
        if not os.path.exists(path):
            raise Failure(f"Liberty of {cell} is missing: {path}")
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = text.replace("\\\n", " ")
        attributes = dict(re.findall(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", text, re.M))
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not capacitance or "voltage_unit" not in attributes or "leakage_power_unit" not in attributes:
            raise Failure(f"{path} gives no capacitance, voltage or leakage unit")
        # internal power tables are energies in the unit of capacitance times voltage squared
        volt = unit(attributes["voltage_unit"], "V", "voltage_unit")
        farad = unit(capacitance.group(1) + capacitance.group(2), "F", "capacitive_load_unit")
        self.energy_unit = farad * volt ** 2
        cells = [body for name, body in groups(text, "cell") if name == cell]
        if len(cells) != 1:
            raise Failure(f"{path} holds no cell {cell}")
        leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)\s*;", cells[0])
        if not leakage:
            raise Failure(f"{cell} has no cell_leakage_power")
        self.leakage = float(leakage.group(1)) * unit(attributes["leakage_power_unit"], "W", "leakage_power_unit")
        self.clocks = {}
        self.toggle = {}
        for kind in ("pin", "bus"):
            for name, body in groups(cells[0], kind):
                powers = groups(body, "internal_power")
                if not powers:
                    continue
                rise = [table_values(power, "rise_power") for _, power in powers]
                fall = [table_values(power, "fall_power") for _, power in powers]
                if not all(rise) or not all(fall):
                    raise Failure(f"{cell} pin {name}: an internal_power group lacks rise or fall energies")
                rise = [sum(values) / len(values) for values in rise]
                fall = [sum(values) / len(values) for values in fall]
                # the when groups are averaged, as the pin toggles in either state
                mean_rise = self.energy_unit * sum(rise) / len(rise)
                mean_fall = self.energy_unit * sum(fall) / len(fall)
                if re.search(r"\bclock\s*:\s*true\s*;", body):
                    self.clocks[name] = (mean_rise, mean_fall)
                else:
                    self.toggle[name] = (mean_rise + mean_fall) / 2.0


def read_counts(path):
    if not os.path.exists(path):
        raise Failure(f"counts are missing: {path}")
    totals = {}
    macros = collections.defaultdict(dict)
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["scope", "instance", "cell", "item", "count"]:
            raise Failure(f"{path} is not a count table")
        for number, line in enumerate(stream, 2):
            words = line.split("\t")
            if len(words) != 5 or not words[4].strip().isdigit():
                raise Failure(f"{path} line {number} is not read: {line.strip()}")
            scope, instance, cell, item, count = words[0], words[1], words[2], words[3], int(words[4])
            if scope != "span":
                continue
            if instance == "-":
                totals[item] = count
            else:
                macros[(instance, cell)][item] = count
    for item in ("windows", "cycles", "window_cycles"):
        if not totals.get(item):
            raise Failure(f"{path} gives no {item} of the span")
    if not macros:
        raise Failure(f"{path} counts no macro")
    return totals, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("counts", nargs="?", default=os.path.join(ROOT, "build/sram_activity/counts.tsv"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"),
                        help="folder of the macros' Liberty files, CELL.lib")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design file of the grade, whose first clock is the core clock")
    args = parser.parse_args()

    try:
        try:
            period_ns = float(json.load(open(args.design))["clocks"][0]["period_ns"])
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            raise Failure(f"no core period in {args.design}: {error}")
        totals, macros = read_counts(args.counts)
        libraries = {}
        for _, cell in macros:
            if cell not in libraries:
                libraries[cell] = Macro(os.path.join(args.liberty, f"{cell}.lib"), cell)

        print("Liberty energies (pJ) and leakage (uW)")
        print(f"  {'cell':<20}{'pin':<10}{'rise':>8}{'fall':>8}{'toggle':>8}{'leakage':>10}")
        for cell, macro in sorted(libraries.items()):
            for pin, (rise, fall) in sorted(macro.clocks.items()):
                print(f"  {cell:<20}{pin:<10}{rise * 1e12:>8.3f}{fall * 1e12:>8.3f}{'':>8}{macro.leakage * 1e6:>10.1f}")
            for pin, energy in sorted(macro.toggle.items()):
                print(f"  {cell:<20}{pin:<10}{'':>8}{'':>8}{energy * 1e12:>8.3f}")

        span_s = totals["cycles"] * period_ns * 1e-9
        window_rate = 1.0 / (totals["window_cycles"] * period_ns * 1e-9)
        print(f"span {totals['cycles']} cycles at {period_ns} ns, {totals['windows']} windows; window rate "
              f"{window_rate:.0f}/s ({totals['window_cycles']} cycles a window)")
        print(f"  {'instance':<34}{'clock pJ/w':>11}{'pins pJ/w':>11}{'pJ/access':>10}{'span mW':>9}{'window mW':>10}")
        summed = [0.0, 0.0]
        for (instance, cell), counts in sorted(macros.items()):
            macro = libraries[cell]
            clock_energy = 0.0
            pin_energy = 0.0
            for item, count in counts.items():
                kind, _, pin = item.partition(":")
                if kind == "clock":
                    if pin not in macro.clocks:
                        raise Failure(f"{cell} has no clock pin {pin} with internal power")
                    clock_energy += count * sum(macro.clocks[pin])
                elif kind == "toggles":
                    if pin not in macro.toggle:
                        raise Failure(f"{cell} has no pin {pin} with internal power")
                    pin_energy += count * macro.toggle[pin]
            missing = set(macro.clocks) - {item.partition(":")[2] for item in counts if item.startswith("clock:")}
            if missing:
                raise Failure(f"{instance}: no edges counted at {', '.join(sorted(missing))}")
            accesses = counts.get("reads", 0) + counts.get("writes", 0)
            energy = clock_energy + pin_energy
            span_power = energy / span_s + macro.leakage
            window_power = energy / totals["windows"] * window_rate + macro.leakage
            summed[0] += span_power
            summed[1] += window_power
            per_access = f"{1e12 * energy / accesses:>10.3f}" if accesses else f"{'-':>10}"
            print(f"  {instance:<34}{clock_energy / totals['windows'] * 1e12:>11.1f}"
                  f"{pin_energy / totals['windows'] * 1e12:>11.1f}{per_access}{span_power * 1e3:>9.4f}"
                  f"{window_power * 1e3:>10.4f}")
        print(f"  {'all macros':<34}{'':>11}{'':>11}{'':>10}{summed[0] * 1e3:>9.4f}{summed[1] * 1e3:>10.4f}")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL sram power: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
