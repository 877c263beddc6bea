import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fp32  # noqa: E402
import rcp_log  # noqa: E402

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got} expected {expected}")


# faulted inputs
for mu in [0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0xBF800000, 0x80800000, 0x7F800000,
           0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF]:
    check(f"rcp fault {mu:#010x}", rcp_log.rcp(mu), (0, True))
    check(f"ln fault {mu:#010x}", rcp_log.ln(mu), (0, True))

# powers of two and the flush edge
check("rcp 1", rcp_log.rcp(0x3F800000), (0x3F800000, False))
check("rcp 2^-126", rcp_log.rcp(0x00800000), (0x7E800000, False))
check("rcp 2^126", rcp_log.rcp(0x7E800000), (0x00800000, False))
check("rcp 2^127", rcp_log.rcp(0x7F000000), (0, False))
check("rcp max", rcp_log.rcp(0x7F7FFFFF), (0, False))
check("rcp 1.5 x 2^126", rcp_log.rcp(0x7EC00000), (0, False))
check("rcp 1.5 x 2^125", rcp_log.rcp(0x7E400000)[0] >> 23, 1)

# exhaustive over the significand: ranges the hardware relies on and the error bounds
worst_rcp = 0.0
worst_ln = 0.0
fixed_bound = 3
for fraction in range(1 << 23):
    m = (1 << 23) | fraction
    mu = (127 << 23) | fraction
    if fraction:
        y0 = rcp_log.RCP_TABLE[fraction >> 16]
        y1 = (y0 * ((1 << 41) - m * y0)) >> 31
        y2 = (y1 * ((1 << 50) - m * y1)) >> 47
        if not (1 << 26) <= y2 < (1 << 28):
            failures.append(f"y2 out of range at {fraction:#x}")
        w, fault = rcp_log.rcp(mu)
        exponent = ((w >> 23) & 0xFF) - 127
        significand = (1 << 23) | (w & 0x7FFFFF)
        # error in units of the last place, 2^23/m - s 2^(exponent-23)
        error = ((1 << (46 - exponent)) - significand * m) / m
        if error < 0:
            failures.append(f"rcp above 1/mu at {fraction:#x}")
        worst_rcp = max(worst_rcp, error)
    total = rcp_log.ln_fixed(mu)
    worst_ln = max(worst_ln, abs(total - math.log(m / (1 << 23)) * (1 << 30)))

if worst_rcp >= 1.01:
    failures.append(f"rcp error {worst_rcp} ulp")
if worst_ln > fixed_bound:
    failures.append(f"ln error {worst_ln} x 2^-30")

# whole exponent range against the library
for exponent in range(1, 255):
    for fraction in [0, 1, 0x123456, 0x400000, 0x7FFFFF]:
        mu = (exponent << 23) | fraction
        value = fp32.to_float(mu)
        l, fault = rcp_log.ln(mu)
        if fault or abs(fp32.to_float(l) - math.log(value)) > 4 * 2.0 ** -30 + abs(math.log(value)) * 2.0 ** -24:
            failures.append(f"ln {mu:#010x} = {l:#010x}")
        w, fault = rcp_log.rcp(mu)
        expected = 1 / value
        if fault or (expected >= 2.0 ** -126 and abs(fp32.to_float(w) - expected) > expected * 2.0 ** -22):
            failures.append(f"rcp {mu:#010x} = {w:#010x}")

check("ln 1 is near zero", abs(fp32.to_float(rcp_log.ln(0x3F800000)[0])) < 2.0 ** -28, True)
check("ln table size", len(rcp_log.LN_TABLE), 64)
check("rcp table size", len(rcp_log.RCP_TABLE), 128)
for index in range(64):
    centre = (1 << 23) + (2 * index + 1) * (1 << 16)
    check(f"ln table {index}", rcp_log.LN_TABLE[index], round(math.log(centre / (1 << 23)) * (1 << 30)))
for index in range(128):
    check(f"rcp table {index}", rcp_log.RCP_TABLE[index], (1 << 25) // (257 + 2 * index))

for line in failures[:20]:
    print(line)
print(f"rcp_log model: {len(failures)} failures, rcp error at most {worst_rcp:.4f} ulp below 1/mu, "
      f"ln error at most {worst_ln:.3f} x 2^-30 before rounding")
sys.exit(1 if failures else 0)
