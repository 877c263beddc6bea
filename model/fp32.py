import math
import struct
from fractions import Fraction

ZERO = 0
ONE = 0x3F800000
QNAN = 0x7FC00000
SIGN = 0x80000000
INF = 0x7F800000


def _fields(a):
    return (a >> 31) & 1, (a >> 23) & 0xFF, a & 0x7FFFFF


def is_nan(a):
    return (a & INF) == INF and (a & 0x7FFFFF) != 0


def _is_inf(a):
    return (a & 0x7FFFFFFF) == INF


def _is_zero(a):
    # subnormals count as zero
    return (a & INF) == 0


def _zero(sign):
    return sign << 31


def _inf(sign):
    return (sign << 31) | INF


def _unpack(a):
    sign, exponent, fraction = _fields(a)
    return sign, (1 << 23) | fraction, exponent - 150


def _pack(sign, significand, exponent, sticky=False):
    # the value is (significand + a fraction below one when sticky) x 2^exponent
    if significand == 0:
        if sticky:
            raise ValueError("sticky without significand bits")
        return _zero(sign)
    width = significand.bit_length()
    if width > 24:
        shift = width - 24
        keep = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or keep & 1)):
            keep += 1
        exponent += shift
        if keep == 1 << 24:
            keep >>= 1
            exponent += 1
    else:
        if sticky and width < 26:
            raise ValueError("too few bits above the sticky bit")
        keep = significand << (24 - width)
        exponent -= 24 - width

    # flush below 2^-126 after rounding, saturate at 2^128
    if exponent + 23 < -126:
        return _zero(sign)
    if exponent + 23 > 127:
        return _inf(sign)
    return (sign << 31) | ((exponent + 150) << 23) | (keep & 0x7FFFFF)


def neg(a):
    return a ^ SIGN


def abs_(a):
    return a & 0x7FFFFFFF


def add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign_a = a >> 31
    sign_b = b >> 31

    if _is_inf(a) or _is_inf(b):
        if _is_inf(a) and _is_inf(b) and sign_a != sign_b:
            return QNAN
        return a if _is_inf(a) else b

    if _is_zero(a) and _is_zero(b):
        return _zero(sign_a & sign_b)
    if _is_zero(a):
        return b
    if _is_zero(b):
        return a

    _, mant_a, exp_a = _unpack(a)
    _, mant_b, exp_b = _unpack(b)
    low = min(exp_a, exp_b)
    total = (-1) ** sign_a * (mant_a << (exp_a - low)) + (-1) ** sign_b * (mant_b << (exp_b - low))
    if total == 0:
        return ZERO
    return _pack(1 if total < 0 else 0, abs(total), low)


def sub(a, b):
    return add(a, neg(b))


def mul(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign = (a ^ b) >> 31

    if _is_inf(a) or _is_inf(b):
        if _is_zero(a) or _is_zero(b):
            return QNAN
        return _inf(sign)
    if _is_zero(a) or _is_zero(b):
        return _zero(sign)

    _, mant_a, exp_a = _unpack(a)
    _, mant_b, exp_b = _unpack(b)
    return _pack(sign, mant_a * mant_b, exp_a + exp_b)


def div(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign = (a ^ b) >> 31

    if _is_inf(a):
        return QNAN if _is_inf(b) else _inf(sign)
    if _is_inf(b):
        return _zero(sign)
    if _is_zero(b):
        return QNAN if _is_zero(a) else _inf(sign)
    if _is_zero(a):
        return _zero(sign)

    _, mant_a, exp_a = _unpack(a)
    _, mant_b, exp_b = _unpack(b)
    quotient, remainder = divmod(mant_a << 50, mant_b)
    return _pack(sign, quotient, exp_a - exp_b - 50, remainder != 0)


def sqrt(a):
    if is_nan(a):
        return QNAN
    sign = a >> 31
    if _is_zero(a):
        return _zero(sign)
    if sign:
        return QNAN
    if _is_inf(a):
        return a

    _, mant, exp = _unpack(a)
    if exp & 1:
        mant <<= 1
        exp -= 1
    radicand = mant << 60
    root = math.isqrt(radicand)
    return _pack(0, root, (exp - 60) // 2, root * root != radicand)


def i2f(k):
    if k == 0:
        return ZERO
    return _pack(1 if k < 0 else 0, abs(k), 0)


def _order(a):
    if _is_zero(a):
        return 0
    magnitude = a & 0x7FFFFFFF
    return -magnitude if a >> 31 else magnitude


def gt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _order(a) > _order(b)


def ge(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _order(a) >= _order(b)


def lt(a, b):
    return gt(b, a)


def le(a, b):
    return ge(b, a)


def from_float(x):
    if math.isnan(x):
        return QNAN
    if math.isinf(x):
        return _inf(1 if x < 0 else 0)
    sign = 1 if math.copysign(1.0, x) < 0 else 0
    if x == 0:
        return _zero(sign)
    value = Fraction(abs(x))
    # exact dyadic value, so numerator x 2^-k with k from the denominator
    shift = value.denominator.bit_length() - 1
    return _pack(sign, value.numerator, -shift)


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]
