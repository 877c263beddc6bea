import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fp32  # noqa: E402
import rcp_log  # noqa: E402

MIN = 0x00800000
MAX = 0x7F7FFFFF
INF = 0x7F800000


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def special_values():
    values = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
              MIN, MIN | 1, 0x80800000, 0x00FFFFFF, MAX, 0xFF7FFFFF, 0x7F000000, 0x7EFFFFFF,
              INF, 0xFF800000, fp32.QNAN, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,
              fp32.ONE, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000, 0x3F000000, 0x4B800000,
              0x33800000, 0x34000000, 0x0C800000, 0x1F800000, 0x5F800000, 0x72FFFFFF, 0x73000000]
    return values + [v ^ 0x80000000 for v in values]


def working(rng):
    magnitude = 10 ** rng.uniform(-6, 6)
    return fp32.from_float(magnitude if rng.random() < 0.5 else -magnitude)


def near(rng, a):
    return (a ^ rng.getrandbits(rng.choice([1, 3, 8, 16, 23]))) ^ (rng.getrandbits(1) << 31)


def low_bits(rng, exponent, significant):
    # a significand with only a few bits set, so results often fall on ties
    fraction = (rng.getrandbits(significant) << (23 - significant)) & 0x7FFFFF
    return pack(rng.getrandbits(1), exponent, fraction)


def binary_cases(op, rng):
    function = {"add": fp32.add, "mul": fp32.mul}[op]
    cases = []
    specials = special_values()
    for a in specials:
        for b in specials:
            cases.append((a, b))
    for _ in range(70000):
        cases.append((rng.getrandbits(32), rng.getrandbits(32)))
    for _ in range(70000):
        cases.append((working(rng), working(rng)))
    for _ in range(15000):
        a = rng.getrandbits(32)
        cases.append((a, near(rng, a)))
        cases.append((a, a ^ 0x80000000))
    for _ in range(6000):
        a = rng.choice(specials)
        cases.append((a, rng.getrandbits(32)))
        cases.append((working(rng), a))

    if op == "add":
        # ties, cancellation near the flush limit and overflow
        found = 0
        while found < 8000:
            exponent = rng.randrange(1, 250)
            a = pack(rng.getrandbits(1), exponent, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), max(1, exponent - rng.choice([24, 25, 23, 1, 2])), rng.getrandbits(23))
            b &= ~((1 << rng.randrange(23)) - 1)
            cases.append((a, b))
            found += 1
        for _ in range(6000):
            a = pack(rng.getrandbits(1), rng.randrange(1, 4), rng.getrandbits(23))
            cases.append((a, near(rng, a ^ 0x80000000)))
        for _ in range(4000):
            a = pack(0, rng.randrange(250, 255), rng.getrandbits(23))
            cases.append((a, pack(0, rng.randrange(100, 255), rng.getrandbits(23))))
            cases.append((a | 0x80000000, pack(1, rng.randrange(100, 255), rng.getrandbits(23))))
    else:
        # ties, results that round up to 2^-126 or to infinity
        for _ in range(12000):
            a = low_bits(rng, rng.randrange(100, 150), rng.randrange(6, 14))
            b = low_bits(rng, rng.randrange(100, 150), rng.randrange(6, 14))
            cases.append((a, b))
        found = 0
        while found < 8000:
            # the lowest set bit of the product sits on the guard position
            zeros = rng.randrange(1, 22)
            total = rng.choice([22, 23])
            mantissa_a = ((rng.getrandbits(23 - zeros) << 1 | 1) << zeros) | (1 << 23)
            mantissa_b = ((rng.getrandbits(23 - (total - zeros)) << 1 | 1) << (total - zeros)) | (1 << 23)
            if (mantissa_a * mantissa_b >= 1 << 47) != (total == 23):
                continue
            exponent_a = rng.randrange(1, 255)
            exponent_b = max(1, min(254, rng.randrange(100, 154) - exponent_a + 127))
            cases.append((pack(rng.getrandbits(1), exponent_a, mantissa_a & 0x7FFFFF),
                          pack(rng.getrandbits(1), exponent_b, mantissa_b & 0x7FFFFF)))
            found += 1
        found = 0
        while found < 3000:
            mantissa_a = rng.randrange(1 << 23, 1 << 24)
            for target, half in [(1 << 47, 1 << 22), (1 << 48, 1 << 23)]:
                mantissa_b = -(-(target - half) // mantissa_a)
                if (1 << 23) <= mantissa_b < (1 << 24):
                    for shift in [0, 1, -1]:
                        mantissa = mantissa_b + shift
                        if not (1 << 23) <= mantissa < (1 << 24):
                            continue
                        exponent_a = rng.randrange(1, 126)
                        sum_exponents = 127 - 1 if target == 1 << 47 else 127 - 2
                        exponent_b = sum_exponents - exponent_a + 127 - 126
                        if 1 <= exponent_b <= 254:
                            sign = rng.getrandbits(1)
                            cases.append((pack(sign, exponent_a, mantissa_a & 0x7FFFFF),
                                          pack(rng.getrandbits(1), exponent_b, mantissa & 0x7FFFFF)))
                            found += 1
                        big_a = rng.randrange(128, 254)
                        big_b = 254 + 127 - big_a - (1 if target == 1 << 48 else 0)
                        if 1 <= big_b <= 254:
                            cases.append((pack(0, big_a, mantissa_a & 0x7FFFFF), pack(0, big_b, mantissa & 0x7FFFFF)))
                            found += 1
        for _ in range(5000):
            exponent = rng.randrange(1, 254)
            a = pack(rng.getrandbits(1), exponent, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), max(1, min(254, 253 - exponent + rng.randrange(-3, 4))), rng.getrandbits(23))
            cases.append((a, b))
            b = pack(rng.getrandbits(1), max(1, min(254, 127 - exponent + rng.randrange(-3, 4))), rng.getrandbits(23))
            cases.append((a, b))
    return [(a, b, function(a, b)) for a, b in cases]


def write_binary(path, cases, rng):
    lines = []
    for a, b, expected in cases:
        while rng.random() < 0.08:
            lines.append(f"0 {rng.getrandbits(32):08x} {rng.getrandbits(32):08x} 00000000")
        lines.append(f"1 {a:08x} {b:08x} {expected:08x}")
    path.write_text("\n".join(lines) + "\n")
    return len(cases)


def divsqrt_cases(rng):
    cases = []
    specials = special_values()
    for a in specials:
        cases.append((1, a, 0))
        for b in specials:
            cases.append((0, a, b))
    for _ in range(20000):
        cases.append((0, rng.getrandbits(32), rng.getrandbits(32)))
        cases.append((1, rng.getrandbits(32), rng.getrandbits(32)))
    for _ in range(24000):
        cases.append((0, working(rng), working(rng)))
        cases.append((1, working(rng) & 0x7FFFFFFF, rng.getrandbits(32)))
    for _ in range(5000):
        # exact quotients and roots, and results near the flush limit and overflow
        a = low_bits(rng, rng.randrange(100, 150), rng.randrange(1, 12))
        b = low_bits(rng, rng.randrange(100, 150), rng.randrange(1, 12))
        cases.append((0, fp32.mul(a, b), b))
        cases.append((1, fp32.mul(a, a) & 0x7FFFFFFF, 0))
        cases.append((0, pack(rng.getrandbits(1), rng.randrange(1, 8), rng.getrandbits(23)),
                      pack(rng.getrandbits(1), rng.randrange(120, 135), rng.getrandbits(23))))
        cases.append((0, pack(rng.getrandbits(1), rng.randrange(248, 255), rng.getrandbits(23)),
                      pack(rng.getrandbits(1), rng.randrange(120, 135), rng.getrandbits(23))))
        a = rng.getrandbits(32)
        cases.append((0, a, near(rng, a)))
        cases.append((1, pack(0, rng.randrange(1, 255), rng.getrandbits(23)), 0))
    result = []
    for op, a, b in cases:
        expected = fp32.sqrt(a) if op else fp32.div(a, b)
        result.append((op, a, b, expected))
    return result


def write_divsqrt(path, cases, rng):
    lines = []
    for op, a, b, expected in cases:
        gap = rng.choice([0, 0, 0, 1, 3])
        lines.append(f"{op} {a:08x} {b:08x} {expected:08x} {gap}")
    path.write_text("\n".join(lines) + "\n")
    return len(cases)


def rcp_log_cases(rng):
    inputs = []
    for index in range(128):
        for exponent in [127, 1, 254, rng.randrange(1, 255)]:
            inputs.append(pack(0, exponent, (index << 16) | rng.getrandbits(16)))
            inputs.append(pack(0, exponent, index << 16))
            inputs.append(pack(0, exponent, (index << 16) | 0xFFFF))
    for value in special_values():
        inputs.append(value)
    for exponent in range(1, 255):
        inputs.append(pack(0, exponent, 0))
        inputs.append(pack(0, exponent, 1))
        inputs.append(pack(0, exponent, 0x7FFFFF))
    while len(inputs) < 60000:
        inputs.append(rng.getrandbits(32))
    while len(inputs) < 110000:
        inputs.append(working(rng) & 0x7FFFFFFF)
    result = []
    for mu in inputs:
        w, fault = rcp_log.rcp(mu)
        l, fault_ln = rcp_log.ln(mu)
        assert fault == fault_ln
        result.append((mu, w, l, int(fault)))
    return result


def write_rcp_log(path, cases, rng):
    lines = []
    for mu, w, l, fault in cases:
        while rng.random() < 0.08:
            lines.append(f"0 {rng.getrandbits(32):08x} 00000000 00000000 0")
        lines.append(f"1 {mu:08x} {w:08x} {l:08x} {fault}")
    path.write_text("\n".join(lines) + "\n")
    return len(cases)


def package_cases(rng):
    cases = []
    specials = special_values()
    pairs = [(a, b) for a in specials for b in specials]
    for _ in range(20000):
        a = rng.getrandbits(32)
        pairs.append((a, rng.getrandbits(32)))
        pairs.append((a, near(rng, a)))
        pairs.append((working(rng), working(rng)))
    for a, b in pairs:
        for name, function in [("gt", fp32.gt), ("ge", fp32.ge), ("lt", fp32.lt), ("le", fp32.le)]:
            cases.append((name, a, b, int(function(a, b))))
    for a, _ in pairs[::4]:
        cases.append(("abs", a, 0, fp32.abs_(a)))
        cases.append(("neg", a, 0, fp32.neg(a)))
        cases.append(("nan", a, 0, int(fp32.is_nan(a))))
    for value in list(range(64)) + [(1 << 24) - 1, 1 << 23, (1 << 23) + 1] + [rng.getrandbits(24) >> rng.randrange(24)
                                                                              for _ in range(20000)]:
        cases.append(("u2f", value, 0, fp32.i2f(value)))
    for a in specials + [rng.getrandbits(32) for _ in range(3000)] + [working(rng) for _ in range(3000)]:
        for k in range(-16, 17):
            cases.append(("scale2", a, k & 0xFFFFFFFF, fp32.mul(a, (127 + k) << 23)))
    return cases


def write_package(path, cases):
    path.write_text("".join(f"{name} {a:08x} {b:08x} {expected:08x}\n" for name, a, b, expected in cases))
    return len(cases)


def write_tables(path, corrupt):
    lines = [f"{index} {value:08x}" for index, value in enumerate(rcp_log.RCP_TABLE)]
    for index, value in enumerate(rcp_log.LN_TABLE):
        lines.append(f"{index} {value ^ (1 if index == corrupt else 0):08x}")
    for index in range(64):
        centre = (1 << 23) + (2 * index + 1) * (1 << 16)
        lines.append(f"{index} {(1 << 53) // centre:08x}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["fp_pkg", "fp_add", "fp_mul", "fp_divsqrt", "rcp_log"])
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip the lowest bit of this vector's expected value")
    parser.add_argument("--corrupt-table", type=int, default=-1,
                        help="flip the lowest bit of this entry of the ln table")
    args = parser.parse_args()
    rng = random.Random(f"{args.unit}-{args.seed}")
    out = Path(args.out)

    if args.unit == "fp_pkg":
        cases = package_cases(rng)
        if args.corrupt >= 0:
            name, a, b, expected = cases[args.corrupt]
            cases[args.corrupt] = (name, a, b, expected ^ 1)
        count = write_package(out, cases)
    elif args.unit in ("fp_add", "fp_mul"):
        cases = binary_cases(args.unit[3:], rng)
        if args.corrupt >= 0:
            a, b, expected = cases[args.corrupt]
            cases[args.corrupt] = (a, b, expected ^ 1)
        count = write_binary(out, cases, rng)
    elif args.unit == "fp_divsqrt":
        cases = divsqrt_cases(rng)
        if args.corrupt >= 0:
            op, a, b, expected = cases[args.corrupt]
            cases[args.corrupt] = (op, a, b, expected ^ 1)
        count = write_divsqrt(out, cases, rng)
    else:
        cases = rcp_log_cases(rng)
        if args.corrupt >= 0:
            mu, w, l, fault = cases[args.corrupt]
            cases[args.corrupt] = (mu, w, l ^ 1, fault)
        count = write_rcp_log(out, cases, rng)
        write_tables(out.with_suffix(".tables"), args.corrupt_table)
    print(count)


if __name__ == "__main__":
    main()
