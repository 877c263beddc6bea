#!/usr/bin/env python3
"""Copy of a netlist with every scan input and every scan output tied low, so that two layouts of one design
compare by function alone, whatever the order of their chains."""

import re
import sys

SCAN_INPUT = re.compile(r"(^ *SDFH\w+ +\S+ +\(.*?\.SI\()([^()]*)(\))", re.M | re.S)
OUTPUT_DRIVER = re.compile(r"(\.A\()([^()]*)(\),\s*\.Y\(scan_out\[\d+\]\)\);)")

if len(sys.argv) != 3:
    sys.exit("usage: scan_cut.py NETLIST COPY")
source, copy = sys.argv[1:]
text = open(source).read()
text, inputs = SCAN_INPUT.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
text, outputs = OUTPUT_DRIVER.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
if inputs == 0:
    sys.exit(f"scan cut: {source} has no scan flop")
ports = re.search(r"output +\[(\d+):0\] +scan_out;", text)
if not ports or outputs != int(ports.group(1)) + 1:
    sys.exit(f"scan cut: {source}: {outputs} scan outputs driven by a buffer, expected one for each scan_out bit")
open(copy, "w").write(text)
print(f"scan cut: {inputs} scan inputs and {outputs} scan outputs tied low")
