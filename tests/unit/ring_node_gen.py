import argparse
import random
from pathlib import Path

FRAME = 12
LATENCY = 24
ISSUE = 14      # rq_valid, counted from the frame's first byte
DEADLINE = 23   # last cycle for an answer: 12 cycles after the frame's last byte


def frame_bytes(rng, hop):
    command = rng.choice([0x00, 0x01, 0x80, 0x81]) | (rng.getrandbits(6) << 1 if rng.random() < 0.1 else 0)
    address = rng.choice([0, 1, 2, 3, 4, 5, 6, 0x1000 + rng.randrange(256), rng.getrandbits(16)])
    data = rng.getrandbits(64)
    body = [command, address & 0xFF, address >> 8] + [(data >> (8 * b)) & 0xFF for b in range(8)]
    return [hop & 0xFF] + body


def stimulus(rng, length):
    rst = [1] * length
    valid = [0] * length
    data = [rng.getrandbits(8) for _ in range(length)]
    busy = [0] * length
    c = 6
    for k in range(6):
        rst[k] = 0
    while c < length - 80:
        kind = rng.random()
        if kind < 0.45:
            hop = rng.choice([0, 0, 0, 1, 2, rng.randrange(3, 128), 0xFF, rng.randrange(0x80, 0x100)])
            run = frame_bytes(rng, hop)
        elif kind < 0.6:
            run = [rng.getrandbits(8) for _ in range(rng.choice([1, 2, rng.randrange(3, 12), 11, 13,
                                                                   rng.randrange(14, 40)]))]
            if rng.random() < 0.5:
                run[0] = 0
        else:
            run = []
        for b in run:
            valid[c] = 1
            data[c] = b
            c += 1
        c += rng.choice([1, 1, 1, 2, 3, rng.randrange(4, 30)])
        if rng.random() < 0.05:
            # a busy window that refuses frames without a pending request
            start = c + rng.randrange(0, 20)
            for k in range(start, min(length, start + rng.randrange(1, 40))):
                busy[k] = 1
        if rng.random() < 0.04:
            # a ring reset somewhere near here, often in a frame or an outgoing frame
            start = c - rng.randrange(0, 40)
            for k in range(start, start + rng.randrange(1, 4)):
                rst[k] = 0
            if rng.random() < 0.5:
                # the previous node goes on sending across the reset
                for k in range(start, start + rng.randrange(3, 10)):
                    valid[k] = 1
    return rst, valid, data, busy


def model(rng, rst, valid, data, busy_rand):
    length = len(rst)
    in_reset = [r == 0 for r in rst]
    accepted = [False] * length
    armed = False
    for c in range(length):
        if in_reset[c]:
            accepted[c] = False
            armed = False
        else:
            accepted[c] = armed and valid[c] == 1
            armed = armed or valid[c] == 0

    def clear(first, last):
        return not any(in_reset[first:last + 1])

    runs = []
    c = 0
    while c < length:
        if accepted[c]:
            start = c
            while c < length and accepted[c]:
                c += 1
            runs.append((start, c - start))
        else:
            c += 1

    out_valid = [0] * length
    out_data = [0] * length
    rq = [None] * length
    rs_valid = [0] * length
    rs_ok = [0] * length
    rs_data = [0] * length
    busy = list(busy_rand)
    stats = {"taken": 0, "refused_busy": 0, "refused_core": 0, "timed_out": 0, "late_answer": 0,
             "later_node": 0, "used": 0, "malformed": 0, "cut_by_reset": 0, "read_taken": 0}

    for start, size in runs:
        if size != FRAME:
            stats["malformed"] += 1
            continue
        if start + LATENCY + FRAME >= length:
            continue
        if not clear(start, start + DEADLINE + FRAME - 1):
            stats["cut_by_reset"] += 1
        if not clear(start, start + FRAME):
            continue
        frame = data[start:start + FRAME]
        hop = frame[0]
        out = list(frame)
        if hop == 0:
            out[0] = 0xFF
            taken = False
            detect = start + FRAME + 1
            if busy[detect]:
                stats["refused_busy"] += 1
            elif clear(detect, detect):
                issue = start + ISSUE
                rq[issue] = (frame[1] & 1, frame[2] | frame[3] << 8,
                             sum(frame[4 + b] << (8 * b) for b in range(8)))
                delay = rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 9, 9, 10, 10, rng.randrange(11, 30)])
                answer = issue + delay
                ok = int(rng.random() < 0.8)
                word = rng.getrandbits(64)
                cut = [k for k in range(issue, answer) if in_reset[k]]
                if cut:
                    last_busy = cut[0]
                else:
                    last_busy = answer + 1
                    rs_valid[answer] = 1
                    rs_ok[answer] = ok
                    rs_data[answer] = word
                for k in range(issue + 1, min(length, last_busy + 1)):
                    busy[k] = 1
                if not cut and answer <= start + DEADLINE:
                    taken = ok == 1
                    stats["taken" if taken else "refused_core"] += 1
                    if taken and not frame[1] & 1:
                        stats["read_taken"] += 1
                        out[4:12] = [(word >> (8 * b)) & 0xFF for b in range(8)]
                elif not cut:
                    stats["timed_out"] += 1
                    if answer < length:
                        stats["late_answer"] += 1
            out[1] = (frame[1] & 0x7F) | (0x80 if taken else 0)
        elif hop & 0x80:
            stats["used"] += 1
        else:
            stats["later_node"] += 1
            out[0] = hop - 1
        for k in range(FRAME):
            cycle = start + LATENCY + k
            if clear(start, cycle - 1):
                out_valid[cycle] = 1
                out_data[cycle] = out[k]
    return out_valid, out_data, rq, rs_valid, rs_ok, rs_data, busy, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=60000)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip an expected output byte in this cycle")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rst, valid, data, busy_rand = stimulus(rng, args.cycles)
    out_valid, out_data, rq, rs_valid, rs_ok, rs_data, busy, stats = model(rng, rst, valid, data, busy_rand)
    if args.corrupt >= 0:
        cycle = next(c for c in range(args.corrupt, args.cycles) if out_valid[c])
        out_data[cycle] ^= 0x10

    # nothing is compared before the first reset edge
    with open(out / "trace.hex", "w") as f:
        for c in range(args.cycles):
            stimulus_word = rst[c]
            stimulus_word = (stimulus_word << 1) | valid[c]
            stimulus_word = (stimulus_word << 8) | data[c]
            stimulus_word = (stimulus_word << 1) | busy[c]
            stimulus_word = (stimulus_word << 1) | rs_valid[c]
            stimulus_word = (stimulus_word << 1) | rs_ok[c]
            stimulus_word = (stimulus_word << 64) | rs_data[c]
            write, address, wdata = rq[c] if rq[c] else (0, 0, 0)
            expect = int(c > 0)
            expect = (expect << 1) | out_valid[c]
            expect = (expect << 8) | out_data[c]
            expect = (expect << 1) | int(rq[c] is not None)
            expect = (expect << 1) | write
            expect = (expect << 16) | address
            expect = (expect << 64) | wdata
            f.write(f"{stimulus_word:020x} {expect:024x}\n")
    with open(out / "meta.hex", "w") as f:
        f.write(f"{args.cycles:08x}\n")
    print(", ".join(f"{key} {value}" for key, value in stats.items()))
    missing = [key for key, value in stats.items() if value == 0]
    if missing:
        raise SystemExit(f"stimulus misses {missing}")


if __name__ == "__main__":
    main()
