import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fennel_model  # noqa: E402

REG_WRITE, REG_READ, TABLE_WRITE, TABLE_READ, STRAY_WRITE, STRAY_READ, RESET_ONLY = range(7)
NO_RESET, CORE_RESET, RING_RESET, BOTH_RESETS = range(4)
MASK64 = (1 << 64) - 1


def defaults():
    registers = fennel_model.register_values(fennel_model.config())
    return {0: 1, 2: registers["LIMITS"], 3: registers["TOLERANCE"], 4: registers["FLOOR"], 5: registers["GAIN"]}


def stray_address(rng):
    return rng.choice([6, 7, rng.randrange(8, 0x1000), rng.randrange(0x1100, 0x10000), 0x0FFF, 0x1100])


def storm_step(rng):
    kind = rng.choice([REG_WRITE, REG_WRITE, REG_READ, REG_READ, TABLE_WRITE, TABLE_READ, STRAY_WRITE,
                       STRAY_READ])
    if kind in (REG_WRITE, REG_READ):
        address = rng.randrange(6)
    elif kind in (TABLE_WRITE, TABLE_READ):
        address = 0x1000 + rng.randrange(256)
    else:
        address = stray_address(rng)
    reset = rng.choice([NO_RESET, CORE_RESET, CORE_RESET, RING_RESET, RING_RESET, BOTH_RESETS, BOTH_RESETS])
    length = rng.randrange(1, 7) if rng.random() < 0.85 else rng.randrange(30, 100)
    offset = rng.randrange(0, 70000)
    ring_offset = offset
    if reset == RING_RESET:
        ring_offset = rng.randrange(0, 70000)
    elif reset == BOTH_RESETS and rng.random() < 0.7:
        # the ring reset lands while the core performs the request it took up again after its own reset
        ring_offset = offset + 1112 * length + rng.randrange(30000, 45000)
    return {"kind": kind, "address": address, "data": rng.getrandbits(64), "reset": reset,
            "offset_ps": offset, "ring_offset_ps": ring_offset, "length": length,
            "running": int(rng.random() < 0.3), "held": rng.getrandbits(1), "clean": 0,
            "ok": 0, "rdata": 0, "pushy": int(rng.random() < 0.05)}


def clean_steps(rng, count):
    steps = [{"kind": RESET_ONLY, "address": 0, "data": 0, "reset": BOTH_RESETS, "offset_ps": 0,
              "ring_offset_ps": 0, "length": 4, "running": 0, "held": 0, "clean": 1, "ok": 0, "rdata": 0,
              "pushy": 0}]
    registers = defaults()
    table = {}
    for _ in range(count):
        running = int(rng.random() < 0.2)
        held = rng.getrandbits(1)
        kind = rng.choice([REG_WRITE, REG_READ, REG_READ, TABLE_WRITE, TABLE_READ, STRAY_WRITE, STRAY_READ])
        data = rng.getrandbits(64)
        if kind == REG_WRITE and rng.random() < 0.3:
            # hold goes on and off so that table access is both taken and refused
            address, data = 0, rng.getrandbits(64)
        elif kind in (REG_WRITE, REG_READ):
            address = rng.randrange(6)
        elif kind == TABLE_WRITE or (kind == TABLE_READ and not table):
            kind = TABLE_WRITE
            address = 0x1000 + rng.randrange(256)
        elif kind == TABLE_READ:
            address = 0x1000 + rng.choice(sorted(table))
        else:
            address = stray_address(rng)
        idle = registers[0] == 1 and not running
        ok, rdata = 0, 0
        if kind == REG_WRITE:
            ok = 1
            masks = {0: 1, 1: 0, 2: (1 << 26) - 1, 3: MASK64, 4: MASK64, 5: (1 << 32) - 1}
            if address != 1:
                registers[address] = data & masks[address]
        elif kind == REG_READ:
            ok = 1
            rdata = registers[address] if address != 1 else (held << 1) | int(idle)
        elif kind == TABLE_WRITE:
            ok = int(idle)
            if ok:
                table[address - 0x1000] = data
        elif kind == TABLE_READ:
            ok = int(idle)
            rdata = table[address - 0x1000] if ok else 0
        steps.append({"kind": kind, "address": address, "data": data, "reset": NO_RESET, "offset_ps": 0,
                      "ring_offset_ps": 0, "length": 0, "running": running, "held": held, "clean": 1, "ok": ok,
                      "rdata": rdata, "pushy": 0})
    for address in range(6):
        value = registers[address] if address != 1 else 0
        steps.append({"kind": REG_READ, "address": address, "data": 0, "reset": NO_RESET, "offset_ps": 0,
                      "ring_offset_ps": 0, "length": 0, "running": 1, "held": 0, "clean": 1, "ok": 1,
                      "rdata": value, "pushy": 0})
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--storm", type=int, default=6000)
    parser.add_argument("--clean", type=int, default=600)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip a bit of this clean step's read data")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    steps = [storm_step(rng) for _ in range(args.storm)] + clean_steps(rng, args.clean)
    if args.corrupt >= 0:
        reads = [s for s in steps if s["clean"] and s["kind"] in (REG_READ, TABLE_READ) and s["ok"]]
        reads[args.corrupt % len(reads)]["rdata"] ^= 1 << 5

    fields = ["kind", "address", "data", "reset", "offset_ps", "ring_offset_ps", "length", "running", "held",
              "clean", "ok", "rdata", "pushy"]
    with open(out / "steps.txt", "w") as f:
        for step in steps:
            f.write(" ".join(f"{step[name]:x}" for name in fields) + "\n")
    with open(out / "meta.hex", "w") as f:
        f.write(f"{len(steps):08x}\n{args.seed:08x}\n")
    default_words = defaults()
    with open(out / "defaults.hex", "w") as f:
        for address in range(6):
            f.write(f"{default_words.get(address, 0):016x}\n")
    print(f"{args.storm} steps with resets, {len(steps) - args.storm} clean steps")


if __name__ == "__main__":
    main()
