#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fennel_model as fm  # noqa: E402
import fp32  # noqa: E402
from fp32 import from_float  # noqa: E402

QNAN = 0x7FC00000
INF = 0x7F800000
NEG_ZERO = 0x80000000

FLOORS = [10.0, 10.0, 100.0, 1000.0]
BG_MINS = [0.25, 0.25, 3.0, 30.0]
TOLERANCES = [0.01, 0.05, 0.5, 3.0]


def poisson(rng, mean):
    if mean < 30.0:
        limit = math.exp(-mean)
        count = 0
        product = rng.random()
        while product > limit:
            count += 1
            product *= rng.random()
        return count
    return max(0, int(round(rng.gauss(mean, math.sqrt(mean)))))


def spot(sigma, centre, index):
    scale = math.sqrt(2.0) * sigma
    return 0.5 * (math.erf((index - centre + 0.5) / scale) - math.erf((index - centre - 0.5) / scale))


def settings(rng):
    return (from_float(rng.choice(FLOORS)), from_float(rng.choice(BG_MINS)), from_float(rng.choice(TOLERANCES)))


def spare_params(rng, par, n):
    # parameters above n must come back unchanged
    return par[:n] + [rng.getrandbits(32) for _ in range(10 - n)]


def realistic(rng, m, tables):
    sigma = rng.choice(sorted(tables))
    table = tables[sigma]
    while True:
        count = rng.randint(1, 3)
        truth = [(rng.uniform(1.5, 6.5), rng.uniform(1.5, 6.5), rng.uniform(100.0, 3000.0)) for _ in range(count)]
        background = rng.uniform(0.5, 20.0)
        raw = []
        for k in range(fm.PIXELS):
            i = k % fm.SIZE
            j = k // fm.SIZE
            mean = background + sum(e[2] * spot(sigma, e[0], i) * spot(sigma, e[1], j) for e in truth)
            raw.append(min(65535, poisson(rng, mean) * 16 + rng.randint(0, 15)))
        pixels = fm.pixel_data(raw)

        values = [background * rng.uniform(0.6, 1.4)]
        for e in range(m):
            if e < count and rng.random() < 0.85:
                x, y, intensity = truth[e]
                values += [x + rng.gauss(0.0, 0.4), y + rng.gauss(0.0, 0.4), intensity * rng.uniform(0.6, 1.4)]
            else:
                values += [rng.uniform(0.0, 8.0), rng.uniform(0.0, 8.0), rng.uniform(-50.0, 400.0)]
        par = [from_float(v) for v in values]
        n = 1 + 3 * m
        vectors, _, _, fault = fm.pixel_pass(par, m, table, pixels)
        if fault:
            continue
        return fm.accumulate(vectors, n), spare_params(rng, par, n)


def special(rng):
    return rng.choice([0x00000000, NEG_ZERO, QNAN, 0xFFC00001, INF, INF | NEG_ZERO, 0x00000001, 0x80400000,
                       from_float(-1.0), from_float(1e-30), from_float(3e38)])


def hand_made(rng, m, style):
    n = 1 + 3 * m
    size = n
    columns = [[rng.gauss(0.0, 1.0) for _ in range(size + 2)] for _ in range(size)]
    if style in ("ill", "singular"):
        first = rng.randrange(size)
        second = rng.randrange(size)
        while second == first:
            second = rng.randrange(size)
        bend = 1e-4 if style == "ill" else 0.0
        columns[second] = [v * (1.0 + bend * rng.gauss(0.0, 1.0)) for v in columns[first]]
    scales = [10.0 ** rng.uniform(-3.0, 3.0) for _ in range(size)]
    matrix = [[0.0] * (n + 1) for _ in range(n + 1)]
    for i in range(size):
        for j in range(i + 1):
            dot = sum(a * b for a, b in zip(columns[i], columns[j]))
            matrix[i][j] = dot * scales[i] * scales[j]
    for j in range(n):
        matrix[n][j] = rng.gauss(0.0, 1.0) * scales[j] * 3.0
    matrix[n][n] = rng.uniform(-1e5, 1e5)

    words = {}
    for i, j in fm.entries(n):
        words[(i, j)] = from_float(matrix[i][j])

    if style == "pivot":
        k = rng.randrange(n)
        words[(k, k)] = special(rng)
    elif style == "negative":
        k = rng.randrange(n)
        words[(k, k)] = from_float(-abs(matrix[k][k]) - 1.0)
    elif style == "entry":
        pick = rng.choice(fm.entries(n))
        words[pick] = special(rng)

    sums = [words[e] for e in fm.entries(n)]
    par = [from_float(rng.uniform(-2.0, 10.0)) for _ in range(n)]
    if rng.random() < 0.3:
        par[rng.randrange(n)] = special(rng)
    return sums, spare_params(rng, par, n)


def expected(sums, par, m, floor, bg_min, tol):
    n = 1 + 3 * m
    par_out, fail, dropped, converged, ll = fm.solve(sums, par, m, floor, bg_min, tol)
    return list(par_out) + par[n:], int(fail), int(dropped), int(converged), ll


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--realistic", type=int, default=100, help="realistic solves per emitter count")
    parser.add_argument("--hand", type=int, default=40, help="hand-made solves per emitter count")
    parser.add_argument("--ll-only", type=int, default=10, help="LL read-outs per emitter count")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one expected bit of this case")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    tables = {sigma: fm.psf_table(sigma) for sigma in (1.0, 1.3, 1.6)}
    cases = []
    for m in (1, 2, 3):
        for _ in range(args.realistic):
            sums, par = realistic(rng, m, tables)
            cases.append(("realistic", m, 0, sums, par, settings(rng)))
        styles = ["spd", "ill", "singular", "pivot", "negative", "entry"]
        for index in range(args.hand):
            sums, par = hand_made(rng, m, styles[index % len(styles)])
            cases.append(("hand", m, 0, sums, par, settings(rng)))
        for _ in range(args.ll_only):
            sums, par = realistic(rng, m, tables) if rng.random() < 0.5 else hand_made(rng, m, "spd")
            cases.append(("ll_only", m, 1, sums, par, settings(rng)))
    rng.shuffle(cases)

    tally = {"fail": 0, "dropped": 0, "converged": 0}
    with open(args.out, "w") as out:
        out.write("%x\n" % len(cases))
        for number, (kind, m, ll_only, sums, par, (floor, bg_min, tol)) in enumerate(cases):
            if ll_only:
                par_out, fail, dropped, converged, ll = list(par), 0, 0, 0, sums[-1]
            else:
                par_out, fail, dropped, converged, ll = expected(sums, par, m, floor, bg_min, tol)
                tally["fail"] += fail
                tally["dropped"] += dropped
                tally["converged"] += converged
            if number == args.corrupt:
                par_out[0] ^= 1
            out.write("%x %x %08x %08x %08x\n" % (m, ll_only, floor, bg_min, tol))
            out.write(" ".join("%08x" % v for v in par) + "\n")
            out.write(" ".join("%08x" % v for v in sums) + "\n")
            out.write(" ".join("%08x" % v for v in par_out) + " %x %x %x %08x\n" % (fail, dropped, converged, ll))
    print(len(cases))
    print("cases %d, failed %d, dropped %d, converged %d" % (len(cases), tally["fail"], tally["dropped"],
                                                          tally["converged"]), file=sys.stderr)


if __name__ == "__main__":
    main()
