import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fennel_model  # noqa: E402
import fp32  # noqa: E402

SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, fp32.QNAN,
            0x7F800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, fp32.ONE, 0xBF800000]


def working(rng, low, high):
    magnitude = 10 ** rng.uniform(low, high)
    return fp32.from_float(magnitude if rng.random() < 0.5 else -magnitude)


def random_vector(rng, n, style):
    # entries at n and above are never read by a lane, so they carry noise here
    def value():
        if style == "special" and rng.random() < 0.08:
            return rng.choice(SPECIALS)
        if style == "wide":
            return rng.getrandbits(32)
        return working(rng, -3, 3)

    jacobian = [value() for _ in range(10)]
    weights = [value() for _ in range(10)]
    jacobian[0] = fp32.ONE
    for p in range(n, 10):
        jacobian[p] = rng.getrandbits(32)
        weights[p] = rng.getrandbits(32)
    return {"J": jacobian, "W": weights, "r": value(), "term": value()}


def fitted_vectors(rng, m, table):
    pixels_raw = []
    emitters = [(rng.uniform(1.0, 7.0), rng.uniform(1.0, 7.0), rng.uniform(300.0, 4000.0)) for _ in range(m)]
    background = rng.uniform(2.0, 20.0)
    for k in range(fennel_model.PIXELS):
        i = k % 9
        j = k // 9
        level = background
        for x, y, intensity in emitters:
            level += intensity * 0.1 * 2.718 ** (-((i - x) ** 2 + (j - y) ** 2) / 3.4)
        pixels_raw.append(max(0, min(65535, int(16 * rng.gauss(level, level ** 0.5)))))
    par = [fp32.from_float(background)]
    for x, y, intensity in emitters:
        par += [fp32.from_float(x + rng.uniform(-0.4, 0.4)), fp32.from_float(y + rng.uniform(-0.4, 0.4)),
                fp32.from_float(intensity * rng.uniform(0.8, 1.2))]
    vectors, _, _, _ = fennel_model.pixel_pass(par, m, table, fennel_model.pixel_data(pixels_raw))
    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--corrupt", type=int, help="flip one bit of this expected sum (counted over the file)")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    table = fennel_model.psf_table(1.3)
    passes = []
    for m in (1, 2, 3):
        n = 1 + 3 * m
        passes.append((n, fitted_vectors(rng, m, table), 1))
        passes.append((n, [random_vector(rng, n, "narrow") for _ in range(81)], 1))
        passes.append((n, [random_vector(rng, n, "special") for _ in range(81)], 1))
        passes.append((n, [random_vector(rng, n, "wide") for _ in range(81)], 1))
    # unchecked passes run straight into the next one, so a pass's tail meets the next pass's head
    order = []
    for index in rng.sample(range(len(passes)), len(passes)):
        if rng.random() < 0.4:
            n = rng.choice((4, 7, 10))
            order.append((n, [random_vector(rng, n, "narrow") for _ in range(81)], 0))
        order.append(passes[index])

    # a pass run with test_mode high must leave the sums of the pass before it in place
    blocked = next(k for k, item in enumerate(order) if item[2] == 1) + 1
    n = order[blocked - 1][0]
    order.insert(blocked, (n, [random_vector(rng, n, "narrow") for _ in range(81)], 2))

    sums_written = 0
    with open(args.output, "w") as out:
        out.write(f"{len(order)}\n")
        for n, vectors, checked in order:
            if checked == 2:
                out.write(f"{n} {checked}\n")
                for vector in vectors:
                    words = vector["J"] + vector["W"] + [vector["r"], vector["term"]]
                    out.write(" ".join(f"{word:08x}" for word in words) + "\n")
                out.write(" ".join(f"{word:08x}" for word in sums) + "\n")
                sums_written += len(sums)
                continue
            sums = fennel_model.accumulate(vectors, n)
            out.write(f"{n} {checked}\n")
            for vector in vectors:
                words = vector["J"] + vector["W"] + [vector["r"], vector["term"]]
                out.write(" ".join(f"{word:08x}" for word in words) + "\n")
            if checked and args.corrupt is not None and sums_written <= args.corrupt < sums_written + len(sums):
                sums[args.corrupt - sums_written] ^= 1
            if checked:
                sums_written += len(sums)
            out.write(" ".join(f"{word:08x}" for word in sums) + "\n")
    print(sums_written)


if __name__ == "__main__":
    main()
