#!/usr/bin/env python3
"""Scan flop count of a netlist, and the chain lengths measured in a shift run."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist

LINE = re.compile(r"^([01xz]+) ([01xz]+)$")


class Failure(Exception):
    pass


def count(path):
    try:
        netlist = check_netlist.read(path, "fennel_lfe")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except check_netlist.NetlistError as error:
        raise Failure(str(error))
    flops = sum(cell.startswith("SDFH") for _, cell, _ in netlist.cells)
    if flops == 0:
        raise Failure(f"{path} holds no scan flop")
    print(flops)


def read_dump(path, chains, cycles):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the dump {path}: {error.strerror}")
    if len(lines) != cycles:
        raise Failure(f"the dump holds {len(lines)} cycles, {cycles} were shifted")
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match or len(match.group(1)) != chains or len(match.group(2)) != chains:
            raise Failure(f"line {number} of the dump is not {chains} inputs and {chains} outputs: {line!r}")
        # bit 0 is printed last
        for chain in range(chains):
            inputs[chain].append(match.group(1)[chains - 1 - chain])
            outputs[chain].append(match.group(2)[chains - 1 - chain])
    return inputs, outputs


def matches(stream_in, stream_out, delay, inverted):
    flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
    for cycle in range(delay, len(stream_out)):
        if stream_out[cycle] != flip[stream_in[cycle - delay]]:
            return False
    return True


def check(arguments):
    chains = arguments.chains
    flops = arguments.flops
    inputs, outputs = read_dump(arguments.dump, chains, arguments.cycles)
    last_delay = arguments.cycles - arguments.compare
    if last_delay < flops // chains + 1:
        raise Failure(f"{arguments.cycles} cycles are too few for chains of {flops // chains + 1} flops")

    problems = []
    lengths = []
    for chain in range(chains):
        stream_in = inputs[chain]
        if any(bit not in "01" for bit in stream_in):
            raise Failure(f"scan_in[{chain}] was driven with an unknown bit")
        ones = stream_in.count("1")
        if min(ones, len(stream_in) - ones) < len(stream_in) // 4:
            raise Failure(f"scan_in[{chain}] carries {ones} ones in {len(stream_in)} bits")

        found = [(delay, inverted) for delay in range(last_delay + 1) for inverted in (False, True)
                 if matches(stream_in, outputs[chain], delay, inverted)]
        if len(found) != 1:
            unknown = sum(bit not in "01" for bit in outputs[chain][-arguments.compare:])
            problems.append(f"chain {chain} matches at {len(found)} delays "
                            f"({unknown} of its last {arguments.compare} outputs unknown)")
            lengths.append(None)
            continue
        delay, inverted = found[0]
        lengths.append(delay)
        print(f"chain {chain}: {delay} flops, {'inverted' if inverted else 'true'}, "
              f"{arguments.cycles - delay} bits compared")
        print(f"FIGURE scan_chain_length_{chain} {delay}")

        # Every flop inverts. Buffers, the lockup latch and the repair's inverter pairs keep the polarity.
        if inverted != bool(delay % 2):
            problems.append(f"chain {chain} of {delay} flops is {'inverted' if inverted else 'true'}")

    measured = [length for length in lengths if length is not None]
    if len(measured) == chains:
        if sum(measured) != flops:
            problems.append(f"the chains hold {sum(measured)} flops, the netlist {flops}")
        # same split as the stitching: the first (flops mod chains) chains take one flop more
        for chain, length in enumerate(measured):
            share = flops // chains + (1 if chain < flops % chains else 0)
            if length != share:
                problems.append(f"chain {chain} holds {length} flops, its share is {share}")
        if max(measured) - min(measured) > 1:
            problems.append(f"the chains hold {min(measured)} to {max(measured)} flops")

    if problems:
        raise Failure("; ".join(problems))
    print(f"chains: {chains}, flops: {sum(measured)} of {flops}, lengths {min(measured)} to {max(measured)}")


def main():
    parser = argparse.ArgumentParser(description="Scan chain count and check")
    commands = parser.add_subparsers(dest="command", required=True)
    counting = commands.add_parser("count")
    counting.add_argument("netlist")
    checking = commands.add_parser("check")
    checking.add_argument("--flops", type=int, required=True)
    checking.add_argument("--chains", type=int, required=True)
    checking.add_argument("--cycles", type=int, required=True)
    checking.add_argument("--compare", type=int, default=256)
    checking.add_argument("dump")
    arguments = parser.parse_args()
    try:
        if arguments.command == "count":
            count(arguments.netlist)
        else:
            check(arguments)
    except Failure as failure:
        print(f"FAIL scan shift: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
