#!/usr/bin/env python3
"""Vectors for the solver sequences testbench: the number of scenarios, then for
each of the solves A, B, C, L and F its m, LL-only flag, settings, parameters
and sums, and the expected parameters, fail, dropped, converged and LL.
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_solver_vectors as solver_vectors  # noqa: E402
from gen_solver_vectors import fm  # noqa: E402
from fp32 import from_float  # noqa: E402

# emitter counts of A, B, C, L and F
SCENARIOS = [(1, 1, 1, 2, 1), (2, 3, 2, 1, 2), (3, 2, 1, 3, 3)]

BAD_PIVOTS = [from_float(-1.0), 0x00000000, 0x7FC00000]


def solve(m, settings, par, sums):
    floor, bg_min, tol = settings
    return m, 0, settings, par, sums, solver_vectors.expected(sums, par, m, floor, bg_min, tol)


def good_solve(rng, m, tables):
    while True:
        sums, par = solver_vectors.realistic(rng, m, tables)
        result = solve(m, solver_vectors.settings(rng), par, sums)
        if result[5][1] == 0:
            return result


# the first pivot is not positive
def first_pivot_fails(rng, m, tables, index):
    sums, par = solver_vectors.realistic(rng, m, tables)
    sums = list(sums)
    sums[0] = BAD_PIVOTS[index % len(BAD_PIVOTS)]
    result = solve(m, solver_vectors.settings(rng), par, sums)
    if result[5][1] != 1:
        raise SystemExit("solve B of scenario %d does not fail" % index)
    return result


# a pivot after the first turns negative, so the solve stops while it factors
def late_pivot_fails(rng, m, tables, index):
    n = 1 + 3 * m
    while True:
        sums, par = solver_vectors.realistic(rng, m, tables)
        sums = list(sums)
        k = rng.randrange(1, n)
        sums[fm.entries(n).index((k, k))] = from_float(-1e30)
        result = solve(m, solver_vectors.settings(rng), par, sums)
        if result[5][1] == 1:
            return result


def ll_only_solve(rng, m, tables):
    sums, par = solver_vectors.realistic(rng, m, tables)
    return m, 1, solver_vectors.settings(rng), par, sums, (list(par), 0, 0, 0, sums[-1])


def write_solve(out, solve_words, corrupt):
    m, ll_only, (floor, bg_min, tol), par, sums, (par_out, fail, dropped, converged, ll) = solve_words
    par_out = list(par_out)
    if corrupt:
        par_out[0] ^= 1
    out.write("%x %x %08x %08x %08x\n" % (m, ll_only, floor, bg_min, tol))
    out.write(" ".join("%08x" % v for v in par) + "\n")
    out.write(" ".join("%08x" % v for v in sums) + "\n")
    out.write(" ".join("%08x" % v for v in par_out) + " %x %x %x %08x\n" % (fail, dropped, converged, ll))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one expected bit of solve C of this scenario")
    args = parser.parse_args()
    if args.corrupt >= len(SCENARIOS):
        raise SystemExit("no scenario %d to corrupt" % args.corrupt)

    rng = random.Random(args.seed)
    tables = {sigma: fm.psf_table(sigma) for sigma in (1.0, 1.3, 1.6)}
    with open(args.out, "w") as out:
        out.write("%x\n" % len(SCENARIOS))
        for index, (m_a, m_b, m_c, m_l, m_f) in enumerate(SCENARIOS):
            write_solve(out, good_solve(rng, m_a, tables), False)
            write_solve(out, first_pivot_fails(rng, m_b, tables, index), False)
            write_solve(out, good_solve(rng, m_c, tables), index == args.corrupt)
            write_solve(out, ll_only_solve(rng, m_l, tables), False)
            write_solve(out, late_pivot_fails(rng, m_f, tables, index), False)
    print(len(SCENARIOS))


if __name__ == "__main__":
    main()
