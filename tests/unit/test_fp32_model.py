import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fp32  # noqa: E402

failures = []


def check(name, got, expected, detail=""):
    if got != expected:
        failures.append(f"{name}: got {got:#010x} expected {expected:#010x} {detail}")


# independent reference: exact rationals, Fraction rounding is ties to even

def flush(a):
    return a & 0x80000000 if (a & 0x7F800000) == 0 else a


def exact(a):
    sign = -1 if a >> 31 else 1
    exponent = (a >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction((1 << 23) | (a & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)


def round_exact(value, zero_sign):
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    significand = round(value / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def as_np(a):
    return np.array([a], dtype=np.uint32).view(np.float32)[0]


def from_np(x):
    return int(np.array([x], dtype=np.float32).view(np.uint32)[0])


def reference(op, a, b):
    a = flush(a)
    b = flush(b)
    with np.errstate(all="ignore"):
        x = as_np(a)
        y = as_np(b)
        special = {"add": x + y, "mul": x * y, "div": x / y, "sqrt": np.sqrt(x)}[op]
    if np.isnan(special):
        return fp32.QNAN
    if np.isinf(special) and not (np.isfinite(x) and np.isfinite(y)):
        return from_np(special)
    if op == "div" and exact(b) == 0:
        return from_np(special)
    zero_sign = 1 if math.copysign(1.0, float(special)) < 0 else 0
    if op == "add":
        return round_exact(exact(a) + exact(b), zero_sign)
    if op == "mul":
        return round_exact(exact(a) * exact(b), zero_sign)
    if op == "div":
        return round_exact(exact(a) / exact(b), zero_sign)
    return None


def check_sqrt(a, got):
    # the result r is correct when (r - ulp/2)^2 < a < (r + ulp/2)^2
    a = flush(a)
    with np.errstate(all="ignore"):
        special = np.sqrt(as_np(a))
    if np.isnan(special):
        check("sqrt", got, fp32.QNAN, f"a={a:#010x}")
        return
    if np.isinf(special) or exact(a) == 0:
        check("sqrt", got, from_np(special), f"a={a:#010x}")
        return
    root = exact(got)
    exponent = ((got >> 23) & 0xFF) - 150
    half = Fraction(2) ** exponent / 2
    if not ((root - half) ** 2 < exact(a) < (root + half) ** 2):
        failures.append(f"sqrt: a={a:#010x} got {got:#010x}")


def pattern_any(rng):
    return rng.getrandbits(32)


def pattern_working(rng):
    magnitude = 10 ** rng.uniform(-6, 6)
    value = magnitude if rng.random() < 0.5 else -magnitude
    return from_np(np.float32(value))


def pattern_near(rng, a):
    # same exponent neighbourhood, for cancellation and ties
    return (a ^ rng.getrandbits(rng.choice([1, 4, 12, 24]))) ^ (rng.getrandbits(1) << 31)


rng = random.Random(12345)
OPS = {"add": fp32.add, "mul": fp32.mul, "div": fp32.div}

# rational reference over the whole range and close operands
for op, function in OPS.items():
    for count in range(30000):
        a = pattern_any(rng) if count % 3 else pattern_working(rng)
        b = pattern_any(rng) if count % 2 else pattern_near(rng, a)
        check(op, function(a, b), reference(op, a, b), f"a={a:#010x} b={b:#010x}")

for count in range(30000):
    a = pattern_any(rng) if count % 2 else pattern_working(rng)
    check_sqrt(a, fp32.sqrt(a))

# numpy float32 in the working range, where no flushing occurs
with np.errstate(all="ignore"):
    for count in range(100000):
        a = pattern_working(rng)
        b = pattern_working(rng)
        x = as_np(a)
        y = as_np(b)
        check("np add", fp32.add(a, b), from_np(x + y), f"a={a:#010x} b={b:#010x}")
        check("np sub", fp32.sub(a, b), from_np(x - y), f"a={a:#010x} b={b:#010x}")
        check("np mul", fp32.mul(a, b), from_np(x * y), f"a={a:#010x} b={b:#010x}")
        check("np div", fp32.div(a, b), from_np(x / y), f"a={a:#010x} b={b:#010x}")
        c = a & 0x7FFFFFFF
        check("np sqrt", fp32.sqrt(c), from_np(np.sqrt(as_np(c))), f"a={c:#010x}")

# hand cases
MIN = 0x00800000
MAX = 0x7F7FFFFF
INF = 0x7F800000
SUB = 0x00000001
HAND = [
    ("add", 0x80000000, 0x80000000, 0x80000000),
    ("add", 0x00000000, 0x80000000, 0x00000000),
    ("add", 0x3F800000, 0xBF800000, 0x00000000),
    ("add", 0xBF800000, 0x3F800000, 0x00000000),
    ("add", SUB, 0x80000000, 0x00000000),
    ("add", 0x80000001, 0x80000000, 0x80000000),
    ("add", 0x80000001, SUB, 0x00000000),
    ("add", MIN, 0x00000005, MIN),
    ("add", 0x00800001, 0x80800000, 0x00000000),
    ("add", 0x80800001, 0x00800000, 0x80000000),
    ("add", INF, 0xFF800000, fp32.QNAN),
    ("add", INF, MAX, INF),
    ("add", MAX, MAX, INF),
    ("add", MAX, 0x73000000, INF),
    ("add", MAX, 0x72FFFFFF, MAX),
    ("add", 0x4B800000, 0x3F800000, 0x4B800000),
    ("add", 0x4B800001, 0x3F800000, 0x4B800002),
    ("add", 0x7FC12345, 0x3F800000, fp32.QNAN),
    ("add", 0xFF800001, INF, fp32.QNAN),
    ("mul", MIN, 0x3F000000, 0x00000000),
    ("mul", 0x80800000, 0x3F000000, 0x80000000),
    ("mul", 0x00FFFFFF, 0x3F000000, 0x00000000),
    ("mul", 0x00FFFFFF, 0x3F7FFFFF, 0x00FFFFFE),
    ("mul", 0x3F4C4B40, 0x00A06576, 0x00800000),
    ("mul", 0xBF4C4B40, 0x00A06576, 0x80800000),
    ("mul", 0x3F4C4B40, 0x00A06575, 0x00000000),
    ("mul", SUB, INF, fp32.QNAN),
    ("mul", 0x80000000, INF, fp32.QNAN),
    ("mul", SUB, 0x3F800000, 0x00000000),
    ("mul", 0x80000001, 0x3F800000, 0x80000000),
    ("mul", MAX, 0x40000000, INF),
    ("mul", 0xFF7FFFFF, 0x40000000, 0xFF800000),
    ("mul", 0x3F800001, 0x3F800001, 0x3F800002),
    ("mul", 0x3FC00000, 0x3FC00000, 0x40100000),
    ("mul", 0x7FC00000, 0x00000000, fp32.QNAN),
    ("div", 0x3F800000, 0x00000000, INF),
    ("div", 0x3F800000, 0x80000000, 0xFF800000),
    ("div", 0x3F800000, SUB, INF),
    ("div", 0xBF800000, 0x80000001, INF),
    ("div", 0x00000000, 0x00000000, fp32.QNAN),
    ("div", SUB, 0x80000000, fp32.QNAN),
    ("div", INF, INF, fp32.QNAN),
    ("div", INF, 0x00000000, INF),
    ("div", 0x3F800000, INF, 0x00000000),
    ("div", 0xBF800000, INF, 0x80000000),
    ("div", 0x3F800000, 0x40400000, 0x3EAAAAAB),
    ("div", 0x40000000, 0x40400000, 0x3F2AAAAB),
    ("div", MIN, 0x40000000, 0x00000000),
    ("div", 0x00FFFFFF, 0x40000000, 0x00000000),
    ("div", 0x01000000, 0x40000000, 0x00800000),
    ("div", MAX, 0x3F000000, INF),
    ("div", 0x7F000000, 0x3F000000, INF),
    ("sqrt", 0x80000000, 0, 0x80000000),
    ("sqrt", 0x80000001, 0, 0x80000000),
    ("sqrt", 0x00000001, 0, 0x00000000),
    ("sqrt", 0xBF800000, 0, fp32.QNAN),
    ("sqrt", 0xFF800000, 0, fp32.QNAN),
    ("sqrt", INF, 0, INF),
    ("sqrt", 0x40800000, 0, 0x40000000),
    ("sqrt", 0x40000000, 0, 0x3FB504F3),
    ("sqrt", MIN, 0, 0x20000000),
    ("sqrt", 0x7FC00001, 0, fp32.QNAN),
]
for op, a, b, expected in HAND:
    function = {"add": fp32.add, "mul": fp32.mul, "div": fp32.div, "sqrt": lambda x, _: fp32.sqrt(x)}[op]
    check(f"hand {op}", function(a, b), expected, f"a={a:#010x} b={b:#010x}")

# conversion
for k, expected in [(0, 0), (1, 0x3F800000), (-1, 0xBF800000), (16777217, 0x4B800000),
                    (16777219, 0x4B800002), (-(1 << 200), 0xFF800000), ((1 << 128) - (1 << 103), 0x7F800000),
                    ((1 << 128) - (1 << 104), 0x7F7FFFFF)]:
    check("i2f", fp32.i2f(k), expected, f"k={k}")
for count in range(20000):
    k = rng.randrange(-(1 << 40), 1 << 40) >> rng.randrange(40)
    check("i2f", fp32.i2f(k), round_exact(Fraction(k), 0), f"k={k}")

# compares and bit operations
COMPARE = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x3F800000, 0xBF800000, INF, 0xFF800000,
           fp32.QNAN, 0xFFC00000, 0x7F800001, MIN, 0x80800000, MAX]
for a in COMPARE:
    for b in COMPARE:
        with np.errstate(all="ignore"):
            x = as_np(flush(a))
            y = as_np(flush(b))
        for name, function, truth in [("gt", fp32.gt, x > y), ("ge", fp32.ge, x >= y),
                                      ("lt", fp32.lt, x < y), ("le", fp32.le, x <= y)]:
            if function(a, b) != bool(truth):
                failures.append(f"{name}({a:#010x}, {b:#010x}) = {function(a, b)}")
for count in range(20000):
    a = pattern_any(rng)
    b = pattern_near(rng, a) if count % 2 else pattern_any(rng)
    with np.errstate(all="ignore"):
        x = as_np(flush(a))
        y = as_np(flush(b))
    if fp32.gt(a, b) != bool(x > y) or fp32.le(a, b) != bool(x <= y):
        failures.append(f"compare {a:#010x} {b:#010x}")
check("neg", fp32.neg(fp32.QNAN), 0xFFC00000)
check("neg", fp32.neg(0), 0x80000000)
check("abs", fp32.abs_(0xFFC00000), fp32.QNAN)
check("abs", fp32.abs_(0x80000001), 0x00000001)
if fp32.is_nan(INF) or not fp32.is_nan(0xFF800001) or fp32.is_nan(0):
    failures.append("is_nan")

# float conversion
for value, expected in [(1.0, ONE := 0x3F800000), (-0.0, 0x80000000), (1e-40, 0), (-1e-40, 0x80000000),
                        (2.0 ** -126 * (1 - 2.0 ** -26), MIN), (2.0 ** -126 * (1 - 2.0 ** -24), 0), (3.5e38, INF), (float("nan"), fp32.QNAN), (0.1, 0x3DCCCCCD)]:
    check("from_float", fp32.from_float(value), expected, f"x={value}")
for count in range(20000):
    value = rng.uniform(-1, 1) * 10 ** rng.uniform(-30, 30)
    check("from_float", fp32.from_float(value), round_exact(Fraction(value), 0 if value >= 0 else 1))
    check("to_float", fp32.from_float(fp32.to_float(fp32.from_float(value))), fp32.from_float(value))

for line in failures[:20]:
    print(line)
print(f"fp32 model: {len(failures)} failures")
sys.exit(1 if failures else 0)
