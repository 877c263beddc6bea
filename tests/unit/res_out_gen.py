import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fennel_model  # noqa: E402


def record(rng):
    count = rng.randrange(4)
    status = rng.choice([0x00, 0x10, 0x20, 0x40, 0x50, 0x01, 0x02, 0x08, 0x09])
    fields = {
        "tag": rng.getrandbits(32), "status": status, "count": count, "iterations": rng.getrandbits(8),
        "bg": rng.getrandbits(32), "ll": rng.getrandbits(32),
        "x": [rng.getrandbits(32) for _ in range(3)],
        "y": [rng.getrandbits(32) for _ in range(3)],
        "intensity": [rng.getrandbits(32) for _ in range(3)],
    }
    return fields


def packed(fields):
    word = 0
    for e in range(2, -1, -1):
        word = (word << 32) | fields["intensity"][e]
    for e in range(2, -1, -1):
        word = (word << 32) | fields["y"][e]
    for e in range(2, -1, -1):
        word = (word << 32) | fields["x"][e]
    word = (word << 32) | fields["ll"]
    word = (word << 32) | fields["bg"]
    word = (word << 8) | fields["iterations"]
    word = (word << 2) | fields["count"]
    word = (word << 8) | fields["status"]
    word = (word << 32) | fields["tag"]
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--records", type=int, default=3000)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip a bit of this expected beat")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    records = [record(rng) for _ in range(args.records)]
    beats = []
    first = []
    for fields in records:
        # only the kept emitters reach the model's record
        kept = dict(fields)
        for key in ("x", "y", "intensity"):
            kept[key] = fields[key][:fields["count"]]
        first.append(len(beats))
        beats.extend(fennel_model.result_beats(kept))
    if 0 <= args.corrupt < len(beats):
        last, data = beats[args.corrupt]
        beats[args.corrupt] = (last, data ^ (1 << rng.randrange(64)))

    # core resets after this many result beats have left
    total = len(beats)
    resets = sorted(rng.sample(range(5, total - 5), 12))

    with open(out / "records.hex", "w") as f:
        for fields in records:
            f.write(f"{packed(fields):0101x}\n")
    with open(out / "beats.hex", "w") as f:
        for last, data in beats:
            f.write(f"{(last << 64) | data:017x}\n")
    with open(out / "first.hex", "w") as f:
        for index in first:
            f.write(f"{index:08x}\n")
    with open(out / "resets.hex", "w") as f:
        for beat in resets:
            f.write(f"{beat:08x}\n")
    with open(out / "meta.hex", "w") as f:
        f.write(f"{len(records):08x}\n{len(beats):08x}\n{len(resets):08x}\n{args.seed:08x}\n")
    print(f"{len(records)} records, {len(beats)} beats, {len(resets)} resets")


if __name__ == "__main__":
    main()
