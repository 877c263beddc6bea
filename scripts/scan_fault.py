#!/usr/bin/env python3
"""Copy of a netlist with one scan link broken: a flop skipped (skip) or a scan input tied low (tie)."""

import re
import sys

FLOP = re.compile(r"^ *SDFH\w+ +(\S+) +\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")

if len(sys.argv) != 4 or sys.argv[1] not in ("skip", "tie"):
    sys.exit("usage: scan_fault.py skip|tie NETLIST COPY")
mode, source, copy = sys.argv[1:]
text = open(source).read()

flops = {}
for match in FLOP.finditer(text):
    pins = {pin.group(1): pin for pin in PIN.finditer(text, match.start(2), match.end(2))}
    flops[match.group(1)] = pins
driver = {pins["QN"].group(2).strip(): name for name, pins in flops.items()}

# a flop fed straight from the QN of a flop that is itself fed straight from a third
def feeder(name):
    return driver.get(flops[name]["SI"].group(2).strip())

candidates = [name for name in flops if feeder(name) and feeder(feeder(name))]
if not candidates:
    sys.exit(f"no flop in {source} has two direct scan links before it")
victim = candidates[len(candidates) // 2]
if mode == "skip":
    replacement = flops[feeder(feeder(victim))]["QN"].group(2)
    print(f"{victim}: SI from {feeder(feeder(victim))}, skipping {feeder(victim)}")
else:
    replacement = "1'b0"
    print(f"{victim}: SI tied low, was {feeder(victim)}")
start, end = flops[victim]["SI"].span(2)
with open(copy, "w") as stream:
    stream.write(text[:start] + replacement + text[end:])
