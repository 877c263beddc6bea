Arithmetic
==========

Every value that the engine computes is an IEEE 754 binary32 number, and the
reference model (``model/``) performs the same operations in the same order,
so results agree bit for bit. This chapter defines each operation exactly.
The fit procedure in the specification lists the order of operations.

Number format
-------------

All operations follow these rules.

* A subnormal input is treated as a zero of the same sign.
* The exact result is rounded to a 24-bit significand, round to nearest with
  ties to even, as if the exponent range had no lower bound. If the magnitude
  of the rounded result is below 2^-126, the result is a zero with the sign of
  the exact result. A rounded magnitude of 2^128 or more gives an infinity.
* An exact sum of zero is +0, except that (-0) + (-0) is -0.
* Every NaN result is the canonical NaN 0x7FC00000. A NaN input gives the
  canonical NaN. Invalid operations (inf - inf, 0 x inf, 0/0, inf/inf, the
  square root of a number below zero) give the canonical NaN.
* Division of a finite non-zero number by zero gives an infinity with the XOR
  of the signs. The square root of -0 is -0.
* Comparisons follow IEEE 754: +0 equals -0, and every comparison with a NaN
  is false. ``a > b`` is written ``gt(a, b)``, and likewise ``ge``, ``lt``
  and ``le``.
* ``neg(a)`` inverts the sign bit and ``abs(a)`` clears it. Both act on the
  bit pattern alone, also for zeros and NaN.
* ``i2f(k)`` converts a signed integer exactly to binary32 with the rounding
  above. ``i2f(0)`` is +0.

The operations are ``add``, ``sub`` (``add`` with the second operand's sign
inverted), ``mul``, ``div`` and ``sqrt``. Division and square root are
correctly rounded.

Reciprocal
----------

``rcp(mu)`` gives the weight 1/mu from a table and two Newton steps in
integer arithmetic. Every quantity below is a non-negative integer unless
marked, ``>>`` is a shift towards minus infinity and ``//`` is integer
division rounded down.

For an input that is not a positive normal number (zero, subnormal, negative,
infinite or NaN), the result is +0 and the numeric fault flag is set.
Otherwise let ``e`` be the unbiased exponent and ``m = 2^23 + fraction`` the
24-bit significand, so that mu = m x 2^(e-23).

* If the fraction is zero, the result is 2^-e, or +0 if -e < -126.
* Otherwise:

  ========  ==============================================================
  step      value
  ========  ==============================================================
  index     ``i = fraction >> 16`` (7 bits)
  table     ``y0 = 2^25 // (257 + 2 i)``
  Newton 1  ``y1 = (y0 x (2^41 - m x y0)) >> 31``
  Newton 2  ``y2 = (y1 x (2^50 - m x y1)) >> 47``
  ========  ==============================================================

  ``y2`` approximates 2^28/M with M = m/2^23. If ``y2 >= 2^27`` the
  significand is ``s = y2 >> 4`` and the result exponent is ``-e - 1``;
  otherwise ``s = y2 >> 3`` and the exponent is ``-e - 2``. ``s`` then has
  exactly 24 bits, and the result is s x 2^(exponent - 23), or +0 if the
  exponent is below -126. The result is truncated, not rounded.

Logarithm
---------

``ln(mu)`` gives the natural logarithm in signed fixed point with 30
fraction bits, converted to binary32 at the end. The same input rule and
fault flag as for ``rcp`` apply, and the result for a faulted input is +0.

  ========  ==============================================================
  step      value
  ========  ==============================================================
  index     ``i = fraction >> 17`` (6 bits)
  centre    ``c = 2^23 + (2 i + 1) x 2^16``
  offset    ``d = m - c`` (signed, at most 2^16 in magnitude)
  inverse   ``v = 2^53 // c``
  z         ``z = (d x v) >> 23`` (signed)
  z2        ``z2 = (z x z) >> 30``
  z3        ``z3 = (z2 x z) >> 30`` (signed)
  third     ``t3 = (z3 x 1431655765) >> 32`` (signed)
  ln M      ``l = T[i] + z - (z2 >> 1) + t3`` (signed)
  total     ``L = e x 744261118 + l`` (signed)
  result    ``i2f(L)`` scaled by 2^-30 exactly, that is the rounded
            significand of L with 30 subtracted from its exponent
  ========  ==============================================================

``T[i] = round(ln(c / 2^23) x 2^30)``, computed in double precision and
rounded to the nearest integer, is a fixed table of 64 entries, and
744261118 is ln 2 x 2^30 rounded. A total of zero gives +0. No total can
reach the subnormal range, because its magnitude is at least 2^-30 when it is
not zero.
