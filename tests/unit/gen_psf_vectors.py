#!/usr/bin/env python3
"""Vectors for the psf_eval testbench, from the reference model.

The file is a flat list of hexadecimal numbers, one a line: the number of
tables and their 256 words each, then the number of passes, and for each pass
its table, m, the ten parameters, the 81 pixel words, the 81 expected vectors
(J[0..9], W[0..9], r, term) and the expected largest residual, its index and
the fault flag.
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fennel_model as model  # noqa: E402
import fp32  # noqa: E402

f = fp32.from_float


def window(par, m, table, rng, raw_scale=16):
    # photon counts around the model's mu, with a little noise, as raw pixels
    vectors, _, _, _ = model.pixel_pass(par, m, table, [0] * model.PIXELS)
    raw = []
    for vector in vectors:
        mu = fp32.to_float(vector["mu"])
        if mu != mu or mu in (float("inf"), float("-inf")):
            mu = 0.0
        value = max(0.0, mu + rng.gauss(0.0, max(1.0, abs(mu)) ** 0.5))
        raw.append(min(0xFFFF, int(value * raw_scale)))
    return model.pixel_data(raw)


def emitter(rng):
    return [f(rng.uniform(0.0, 8.0)), f(rng.uniform(0.0, 8.0)), f(rng.uniform(50.0, 3000.0))]


def typical(rng, m):
    par = [f(rng.uniform(0.25, 20.0))]
    for _ in range(m):
        par += emitter(rng)
    return par + [fp32.ZERO] * (10 - len(par))


def passes(rng, tables):
    plan = []

    # ordinary passes, every m, on both ordinary tables, with new parameters each time
    for table in (0, 1):
        for m in (1, 2, 3, 1, 3, 2):
            par = typical(rng, m)
            plan.append((table, m, par, window(par, m, tables[table], rng)))

    # positions on the grid, at the window edges and outside it
    par = [f(2.0), f(0.0), f(8.0), f(500.0), f(4.0), f(4.0), f(200.0), f(8.0), f(0.0), f(80.0)]
    plan.append((0, 3, par, window(par, 3, tables[0], rng)))
    par = [f(1.0), f(-3.25), f(12.5), f(900.0), f(100.0), f(-0.0), f(50.0)] + [fp32.ZERO] * 3
    plan.append((1, 2, par, window(par, 2, tables[1], rng)))

    # a negative background: mu is negative away from the emitter, so rcp and ln fault
    par = [f(-1.5), f(4.2), f(3.7), f(60.0)] + [fp32.ZERO] * 6
    plan.append((0, 1, par, window(par, 1, tables[0], rng)))

    # a zero table and a zero background give mu = +0 at every pixel
    par = [fp32.ZERO, f(3.0), f(3.0), f(100.0)] + [fp32.ZERO] * 6
    plan.append((2, 1, par, window(par, 1, tables[0], rng)))

    # nan, infinity and huge values in the parameters and the data
    par = [f(0.5), fp32.QNAN, f(2.0), f(40.0), f(3.0), fp32.INF, f(1e30), f(5.0), f(5.0), f(3e38)]
    pixels = [rng.getrandbits(32) for _ in range(model.PIXELS)]
    plan.append((1, 3, par, pixels))

    # residual ties: a flat window and a flat model, so the first pixel must stay the maximum
    par = [f(3.0), f(4.0), f(4.0), fp32.ZERO] + [fp32.ZERO] * 6
    plan.append((0, 1, par, [f(3.0)] * model.PIXELS))

    # random bit patterns for the data with ordinary parameters
    for m in (1, 2, 3):
        par = typical(rng, m)
        plan.append((1, m, par, [rng.getrandbits(32) for _ in range(model.PIXELS)]))
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip one bit of expected word N, which the testbench must then report")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    tables = [model.psf_table(1.0), model.psf_table(1.6), [0] * 256]
    plan = passes(rng, tables)

    words = [len(tables)]
    for table in tables:
        words += table
    words.append(len(plan))
    expected_start = []
    for table, m, par, pixels in plan:
        vectors, res_max, res_max_idx, fault = model.pixel_pass(par, m, tables[table], pixels)
        words += [table, m] + par + pixels
        expected_start.append(len(words))
        for vector in vectors:
            words += vector["J"] + vector["W"] + [vector["r"], vector["term"]]
        words += [res_max, res_max_idx, int(fault)]

    if arguments.corrupt is not None:
        # counts over the expected words of every pass in order
        position = arguments.corrupt
        for start in expected_start:
            if position < 81 * 22 + 3:
                words[start + position] ^= 1
                break
            position -= 81 * 22 + 3

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        for word in words:
            handle.write("%x\n" % word)
    faults = sum(1 for table, m, par, pixels in plan
                 if model.pixel_pass(par, m, tables[table], pixels)[3])
    print("%d passes, %d with a fault" % (len(plan), faults))


if __name__ == "__main__":
    main()
