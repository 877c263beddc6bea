#!/usr/bin/env python3
"""Copy of a netlist with one repair buffer fed from the wrong flop, as a reordering of the scan chains that
rewires a shared buffer would leave it."""

import re
import sys

FLOP_OUTPUT = re.compile(r"^ *SDFH\w+ +\S+ +\(.*?\.QN\(([^()]*)\)", re.M | re.S)
BUFFER = re.compile(r"^ *BUF\w+ +((?:load_slew|rebuffer)\d+) +\(\.A\(([^()]*)\)", re.M)

if len(sys.argv) != 3:
    sys.exit("usage: buffer_fault.py NETLIST COPY")
source, copy = sys.argv[1:]
text = open(source).read()
outputs = [match.group(1) for match in FLOP_OUTPUT.finditer(text)]
flop_nets = set(net.strip() for net in outputs)
candidates = [match for match in BUFFER.finditer(text) if match.group(2).strip() in flop_nets]
if not candidates or len(outputs) < 2:
    sys.exit(f"no repair buffer in {source} is fed by a flop")
victim = candidates[len(candidates) // 2]
wrong = next(net for net in outputs[len(outputs) // 2:] + outputs if net.strip() != victim.group(2).strip())
print(f"{victim.group(1)}: fed from {wrong.strip()}, was {victim.group(2).strip()}")
start, end = victim.span(2)
with open(copy, "w") as stream:
    stream.write(text[:start] + wrong + text[end:])
