import argparse
import itertools
import math
import sys

import numpy as np

import fennel_model
import fp32

SIGMA = 1.3
SIZE = 9

# acceptance, model against the double-precision fit of the same data
POSITION_TOLERANCE = 0.02
INTENSITY_TOLERANCE = 0.01
BACKGROUND_TOLERANCE = 0.02
LL_TOLERANCE = 1e-4

WINDOWS = [
    ("one, clean", [(4.3, 3.7, 3000.0)], 12.0, None),
    ("one, noisy", [(3.6, 4.8, 1800.0)], 8.0, 11),
    ("two, clean", [(2.4, 3.1, 3000.0), (5.9, 5.4, 2400.0)], 10.0, None),
    ("two, noisy", [(5.6, 2.5, 2600.0), (2.7, 5.8, 3100.0)], 10.0, 12),
    ("three, clean", [(2.2, 2.4, 4000.0), (6.3, 3.0, 2600.0), (3.9, 6.4, 2000.0)], 10.0, None),
    ("three, noisy", [(2.5, 6.2, 2700.0), (2.9, 2.0, 3200.0), (6.4, 4.3, 2500.0)], 12.0, 13),
    ("one, dim", [(4.9, 4.1, 400.0)], 5.0, 14),
]


def normal_cdf(z):
    return 0.5 * math.erfc(-z / math.sqrt(2.0))


def normal_pdf(z):
    return math.exp(-0.5 * z * z) / math.sqrt(2.0 * math.pi)


def profile(centre, sigma):
    # fraction of a unit gaussian on each pixel and its derivative by the centre
    value = np.empty(SIZE)
    slope = np.empty(SIZE)
    for k in range(SIZE):
        upper = (k + 0.5 - centre) / sigma
        lower = (k - 0.5 - centre) / sigma
        value[k] = normal_cdf(upper) - normal_cdf(lower)
        slope[k] = (normal_pdf(lower) - normal_pdf(upper)) / sigma
    return value, slope


def expected(theta, sigma):
    count = (len(theta) - 1) // 3
    mu = np.full((SIZE, SIZE), theta[0])
    jacobian = np.zeros((SIZE, SIZE, len(theta)))
    jacobian[:, :, 0] = 1.0
    for e in range(count):
        x, y, intensity = theta[1 + 3 * e:4 + 3 * e]
        gx, dgx = profile(x, sigma)
        gy, dgy = profile(y, sigma)
        mu += intensity * np.outer(gy, gx)
        jacobian[:, :, 1 + 3 * e] = intensity * np.outer(gy, dgx)
        jacobian[:, :, 2 + 3 * e] = intensity * np.outer(dgy, gx)
        jacobian[:, :, 3 + 3 * e] = np.outer(gy, gx)
    return mu.ravel(), jacobian.reshape(SIZE * SIZE, len(theta))


def negative_ll(theta, data, sigma):
    mu, _ = expected(theta, sigma)
    if np.any(mu <= 0):
        return math.inf
    return float(np.sum(mu - data * np.log(mu)))


def reference_fit(data, theta, sigma):
    # levenberg-marquardt on the poisson likelihood with the fisher matrix
    theta = np.array(theta, dtype=float)
    damping = 1e-3
    current = negative_ll(theta, data, sigma)
    for _ in range(500):
        mu, jacobian = expected(theta, sigma)
        weighted = jacobian / mu[:, None]
        normal = jacobian.T @ weighted
        gradient = weighted.T @ (data - mu)
        while True:
            step = np.linalg.solve(normal + damping * np.diag(np.diag(normal)), gradient)
            candidate = theta + step
            value = negative_ll(candidate, data, sigma)
            if value <= current:
                break
            damping *= 10.0
            if damping > 1e12:
                return theta, -current
        theta = candidate
        current = value
        damping = max(damping / 10.0, 1e-9)
        if np.max(np.abs(step)) < 1e-10:
            break
    return theta, -current


def raw_window(emitters, background, sigma, seed):
    theta = [background]
    for emitter in emitters:
        theta.extend(emitter)
    mu, _ = expected(np.array(theta), sigma)
    if seed is None:
        counts = np.rint(16.0 * mu)
    else:
        counts = 16.0 * np.random.default_rng(seed).poisson(mu)
    return [int(min(65535, value)) for value in counts]


def model_parameters(record):
    theta = [fp32.to_float(record["bg"])]
    for e in range(record["count"]):
        theta += [fp32.to_float(record["x"][e]), fp32.to_float(record["y"][e]),
                  fp32.to_float(record["intensity"][e])]
    return np.array(theta)


def match(model, reference, count):
    # emitters may come out in any order
    best = None
    for order in itertools.permutations(range(count)):
        distance = sum(abs(model[1 + 3 * order[e]] - reference[1 + 3 * e])
                       + abs(model[2 + 3 * order[e]] - reference[2 + 3 * e]) for e in range(count))
        if best is None or distance < best[0]:
            best = (distance, order)
    reordered = [model[0]]
    for e in range(count):
        reordered += list(model[1 + 3 * best[1][e]:4 + 3 * best[1][e]])
    return np.array(reordered)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table-sigma", type=float, default=SIGMA,
                        help="sigma of the model's table; the data always use %.1f" % SIGMA)
    arguments = parser.parse_args()

    table = fennel_model.psf_table(arguments.table_sigma)
    cfg = fennel_model.config(limit=(20, 20, 20), max_em=3, tol=0.001, threshold=20.0,
                              floor=10.0, bg_min=0.25, gain=11.0)
    print(f"model table sigma {arguments.table_sigma}, data sigma {SIGMA}")
    print(f"limits: position {POSITION_TOLERANCE} px, intensity {INTENSITY_TOLERANCE:.0%}, "
          f"background {BACKGROUND_TOLERANCE:.0%}, LL {LL_TOLERANCE:.0e} relative")
    print(f"{'window':14} {'m':>5} {'iter':>4} {'status':>6} {'max dpos':>9} {'max dI':>8} "
          f"{'db':>8} {'dLL':>9}  result")

    misses = 0
    for name, emitters, background, seed in WINDOWS:
        raw = raw_window(emitters, background, SIGMA, seed)
        data = np.array(raw, dtype=float) / 16.0
        record = fennel_model.fit_window(raw, 1, cfg, table)

        start = [background]
        for x, y, intensity in emitters:
            start += [x + 0.3, y - 0.2, intensity * 0.8]
        reference, reference_ll = reference_fit(data, start, SIGMA)

        count = len(emitters)
        problems = []
        if record["count"] != count:
            problems.append(f"model kept {record['count']} emitters")
            row = f"{name:14} {record['count']:>2}/{count:<2} {record['iterations']:>4} {record['status']:>#6x}"
            print(f"{row} {'':>9} {'':>8} {'':>8} {'':>9}  MISS ({'; '.join(problems)})")
            misses += 1
            continue

        model = match(model_parameters(record), reference, count)
        position = max(abs(model[p] - reference[p]) for e in range(count) for p in (1 + 3 * e, 2 + 3 * e))
        intensity = max(abs(model[3 + 3 * e] / reference[3 + 3 * e] - 1.0) for e in range(count))
        background_error = abs(model[0] / reference[0] - 1.0)
        model_ll = fp32.to_float(record["ll"])
        # both likelihoods leave out the constant sum of log(d!)
        ll_error = abs(model_ll - reference_ll) / abs(reference_ll)

        if position > POSITION_TOLERANCE:
            problems.append("position")
        if intensity > INTENSITY_TOLERANCE:
            problems.append("intensity")
        if background_error > BACKGROUND_TOLERANCE:
            problems.append("background")
        if ll_error > LL_TOLERANCE:
            problems.append("LL")
        if record["status"] & 0x0F:
            problems.append("status")
        misses += bool(problems)
        verdict = "ok" if not problems else "MISS (" + ", ".join(problems) + ")"
        print(f"{name:14} {record['count']:>2}/{count:<2} {record['iterations']:>4} {record['status']:>#6x} "
              f"{position:>9.4f} {intensity:>8.4%} {background_error:>8.4%} {ll_error:>9.2e}  {verdict}")

    print(f"{misses} of {len(WINDOWS)} windows missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
