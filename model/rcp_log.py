import math

import fp32

LN2 = 744261118
THIRD = 1431655765

RCP_TABLE = [(1 << 25) // (257 + 2 * index) for index in range(128)]
LN_TABLE = [round(math.log(((1 << 23) + (2 * index + 1) * (1 << 16)) / (1 << 23)) * (1 << 30))
            for index in range(64)]


def _positive_normal(mu):
    exponent = (mu >> 23) & 0xFF
    return mu >> 31 == 0 and 0 < exponent < 255


def rcp(mu):
    if not _positive_normal(mu):
        return fp32.ZERO, True
    e = ((mu >> 23) & 0xFF) - 127
    fraction = mu & 0x7FFFFF
    m = (1 << 23) | fraction

    if fraction == 0:
        if -e < -126:
            return fp32.ZERO, False
        return (127 - e) << 23, False

    # table and two newton steps
    y0 = RCP_TABLE[fraction >> 16]
    y1 = (y0 * ((1 << 41) - m * y0)) >> 31
    y2 = (y1 * ((1 << 50) - m * y1)) >> 47

    if y2 >= 1 << 27:
        significand = y2 >> 4
        exponent = -e - 1
    else:
        significand = y2 >> 3
        exponent = -e - 2
    if exponent < -126:
        return fp32.ZERO, False
    return ((exponent + 127) << 23) | (significand & 0x7FFFFF), False


def ln_fixed(mu):
    e = ((mu >> 23) & 0xFF) - 127
    fraction = mu & 0x7FFFFF
    m = (1 << 23) | fraction

    index = fraction >> 17
    centre = (1 << 23) + (2 * index + 1) * (1 << 16)
    offset = m - centre
    inverse = (1 << 53) // centre

    # series around the centre
    z = (offset * inverse) >> 23
    z2 = (z * z) >> 30
    z3 = (z2 * z) >> 30
    t3 = (z3 * THIRD) >> 32
    return e * LN2 + LN_TABLE[index] + z - (z2 >> 1) + t3


def ln(mu):
    if not _positive_normal(mu):
        return fp32.ZERO, True
    total = ln_fixed(mu)
    if total == 0:
        return fp32.ZERO, False
    return fp32._pack(1 if total < 0 else 0, abs(total), -30), False
