import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fennel_model  # noqa: E402

PIXELS = fennel_model.PIXELS


def pixel_set(rng):
    kind = rng.choice(["uniform", "uniform", "ties", "flat", "zero", "full", "spot"])
    if kind == "uniform":
        return [rng.getrandbits(16) for _ in range(PIXELS)]
    if kind == "ties":
        return [rng.randrange(4) for _ in range(PIXELS)]
    if kind == "flat":
        value = rng.getrandbits(16)
        return [value] * PIXELS
    if kind == "zero":
        return [0] * PIXELS
    if kind == "full":
        return [0xFFFF] * PIXELS
    pixels = [rng.randrange(200) for _ in range(PIXELS)]
    for _ in range(rng.randrange(1, 4)):
        pixels[rng.randrange(PIXELS)] = rng.randrange(1000, 0x10000)
    return pixels


def good_window(rng):
    pixels = pixel_set(rng)
    tag = rng.getrandbits(32)
    beats = fennel_model.window_beats(pixels, tag, rng.getrandbits(32), rng.getrandbits(48))
    return beats, pixels


def bad_window(rng):
    length = rng.choice([1, 2, rng.randrange(3, 21), 21, 23, rng.randrange(24, 40)])
    beats = [(0, rng.getrandbits(64)) for _ in range(length)]
    beats[-1] = (1, beats[-1][1])
    return beats


def stream(rng, count):
    beats = []
    for _ in range(count):
        if rng.random() < 0.7:
            window, _ = good_window(rng)
        else:
            window = bad_window(rng)
        beats.extend(window)
    return beats


def split_windows(beats):
    windows = []
    current = []
    for last, data in beats:
        current.append((last, data))
        if last:
            windows.append(current)
            current = []
    return windows, current


def expected(windows, framed):
    results = []
    for window in windows:
        error = len(window) != 22
        tag_valid = (not error) or framed
        tag = window[0][1] & 0xFFFFFFFF if tag_valid else 0
        record = {"error": int(error), "tag_valid": int(tag_valid), "tag": tag,
                  "pixsum": 0, "border": 0, "peak": 0, "pixels": [0] * PIXELS}
        if not error:
            framed = True
            raw = []
            for b in range(1, 22):
                for lane in range(4):
                    if len(raw) < PIXELS:
                        raw.append((window[b][1] >> (16 * lane)) & 0xFFFF)
            total, border, peak = fennel_model._window_sums(raw)
            record.update(pixsum=total, border=border, peak=peak, pixels=fennel_model.pixel_data(raw))
        results.append(record)
    return results, framed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=400)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip a bit of this result's expectation")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # segments of the stream, with a core reset between them that cuts a window
    segments = [stream(rng, args.windows // 4) for _ in range(4)]
    cuts = [rng.randrange(1, 21), 0, rng.randrange(22, 40)]
    beats = []
    results = []
    resets = []
    carry = []
    for index, segment in enumerate(segments):
        segment = carry + segment
        windows, partial = split_windows(segment)
        assert not partial
        framed = False
        if index < len(segments) - 1:
            # the sender goes on after the reset with the rest of a window cut after this many beats
            tail, _ = good_window(rng)
            cut = cuts[index] if cuts[index] < len(tail) else len(tail) - 1
            segment = segment + tail[:cut]
            carry = tail[cut:]
        part, framed = expected(windows, framed)
        results.extend(part)
        beats.extend(segment)
        if index < len(segments) - 1:
            resets.append((len(beats), len(results)))

    if 0 <= args.corrupt < len(results):
        results[args.corrupt]["tag"] ^= 1
        results[args.corrupt]["pixsum"] ^= 1

    with open(out / "beats.hex", "w") as f:
        for last, data in beats:
            f.write(f"{(last << 64) | data:017x}\n")
    with open(out / "results.hex", "w") as f:
        for r in results:
            word = r["error"]
            word = (word << 1) | r["tag_valid"]
            word = (word << 32) | r["tag"]
            word = (word << 23) | r["pixsum"]
            word = (word << 21) | r["border"]
            word = (word << 7) | r["peak"]
            f.write(f"{word:022x}\n")
    with open(out / "pixels.hex", "w") as f:
        for r in results:
            for value in r["pixels"]:
                f.write(f"{value:08x}\n")
    with open(out / "resets.hex", "w") as f:
        for beat, before in resets:
            f.write(f"{beat:08x}\n{before:08x}\n")
    with open(out / "meta.hex", "w") as f:
        f.write(f"{len(beats):08x}\n{len(results):08x}\n{len(resets):08x}\n{args.seed:08x}\n")
    print(f"{len(beats)} beats, {len(results)} windows, {sum(r['error'] for r in results)} length errors, "
          f"{len(resets)} resets")


if __name__ == "__main__":
    main()
