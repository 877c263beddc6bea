import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fennel_model  # noqa: E402
import fp32  # noqa: E402

KIND_WINDOW = 1
KIND_PASS = 2
KIND_SOLVE = 3
KIND_RECORD = 4

ODD_VALUES = [fp32.QNAN, 0x7F800000, 0xFF800000, 0x80000000, 0x00000000, 0x00000001, 0x7F7FFFFF]


def number(rng, low, high, negative=0.0):
    value = 10 ** rng.uniform(low, high)
    return fp32.from_float(-value if rng.random() < negative else value)


class Script:
    """Scripted evaluator and solver, standing in for the model's pass and solve so that every
    sequencing path can be reached; the sequencing itself stays the model's."""

    def __init__(self, rng, scenario):
        self.rng = rng
        self.scenario = scenario
        self.events = []
        self.last_ll = number(rng, 2, 4, negative=0.5)

    def pixel_pass(self, par, m, table, pixels):
        rng = self.rng
        fault = rng.random() < self.scenario["fault"]
        if rng.random() < 0.05:
            res_max = rng.choice(ODD_VALUES)
        else:
            res_max = number(rng, -1, 3.5, negative=0.3)
        res_max_idx = rng.randrange(81)
        self.events.append({"kind": KIND_PASS, "m": m, "par": list(par), "fault": fault,
                            "res_max": res_max, "res_max_idx": res_max_idx})
        return {"ll": None}, res_max, res_max_idx, fault

    def accumulate(self, vectors, n):
        return vectors

    def solve(self, sums, par, m, floor, bg_min, tol, notes=None):
        rng = self.rng
        n = 1 + 3 * m
        scenario = self.scenario
        fail = rng.random() < scenario["fail"] or m in scenario.get("fail_at", ())
        dropped = rng.random() < scenario["drop"] or m in scenario.get("drop_at", ())
        converged = rng.random() < scenario["converge"]
        par_out = [number(rng, -1, 3) for _ in range(n)]
        for e in range(m):
            par_out[1 + 3 * e] = fp32.from_float(rng.uniform(0.0, 8.0))
            par_out[2 + 3 * e] = fp32.from_float(rng.uniform(0.0, 8.0))
        for index, value in scenario.get("positions", {}).items():
            if index < n:
                par_out[index] = value
        ll = rng.getrandbits(32)
        self.events.append({"kind": KIND_SOLVE, "ll_only": 0, "m": m, "par": list(par), "fail": fail,
                            "dropped": dropped, "converged": converged, "ll": ll, "par_out": par_out,
                            "echo": int(scenario.get("echo", False)),
                            "floor": floor, "bg_min": bg_min, "tol": tol})
        if fail:
            return list(par), True, False, False, ll
        return par_out, False, dropped, converged, ll

    def log_likelihood(self, vectors):
        rng = self.rng
        pass_event = self.events[-1]
        threshold = self.scenario["threshold"]
        choice = rng.random()
        if "ll_step" in self.scenario:
            ll = fp32.add(self.last_ll, fp32.from_float(self.scenario["ll_step"][pass_event["m"]]))
        elif choice < 0.06:
            ll = fp32.QNAN
        elif choice < 0.1:
            ll = rng.choice([0x7F800000, 0xFF800000])
        elif fp32.is_nan(threshold) or threshold & 0x7F800000 == 0x7F800000:
            ll = number(rng, 2, 4, negative=0.5)
        else:
            # the likelihood ratio lands on either side of the threshold, sometimes exactly on it
            half = fp32.mul(threshold, 0x3F000000)
            if choice < 0.2:
                ll = fp32.add(self.last_ll, half)
            else:
                ll = fp32.add(self.last_ll, fp32.mul(half, fp32.from_float(rng.uniform(0.0, 2.0))))
        self.last_ll = ll
        self.events.append({"kind": KIND_SOLVE, "ll_only": 1, "m": pass_event["m"], "par": pass_event["par"],
                            "fail": rng.random() < 0.5, "dropped": rng.random() < 0.5,
                            "converged": rng.random() < 0.5, "ll": ll,
                            "par_out": [rng.getrandbits(32) for _ in range(10)], "echo": 0,
                            "floor": None, "bg_min": None, "tol": None})
        return ll


def random_config(rng):
    limits = [rng.choice([0, 1, 1, 2, 3, 4, 6, 10]) for _ in range(3)]
    if rng.random() < 0.05:
        limits[rng.randrange(3)] = 255
    threshold = rng.choice([fp32.from_float(20.0), number(rng, -1, 2), fp32.from_float(0.0)])
    if rng.random() < 0.05:
        threshold = fp32.QNAN
    return fennel_model.config(
        limit=limits,
        max_em=rng.choice([0, 1, 2, 3, 3, 3]),
        tol=number(rng, -3, 0),
        threshold=threshold,
        floor=rng.choice([fp32.from_float(10.0), number(rng, -1, 3), 0x00000000, 0xC1200000]),
        bg_min=rng.choice([fp32.from_float(0.25), number(rng, -2, 2), 0x00000000]),
        gain=rng.choice([fp32.ONE, number(rng, -1, 1, negative=0.2)]),
    )


def random_pixels(rng):
    style = rng.random()
    if style < 0.05:
        return [0] * 81
    if style < 0.1:
        return [65535] * 81
    if style < 0.15:
        value = rng.randrange(65536)
        return [value] * 81
    top = rng.choice([16, 200, 4000, 65535])
    return [rng.randrange(top + 1) for _ in range(81)]


def random_scenario(rng, cfg):
    kind = rng.random()
    if kind < 0.35:
        scenario = {"fault": 0.0, "fail": 0.0, "drop": 0.0, "converge": 0.5}
    elif kind < 0.7:
        scenario = {"fault": 0.03, "fail": 0.05, "drop": 0.05, "converge": 0.3}
    else:
        scenario = {"fault": rng.choice([0.0, 0.15]), "fail": rng.choice([0.0, 0.2]),
                    "drop": rng.choice([0.0, 0.2]), "converge": rng.choice([0.0, 0.1, 0.9])}
    scenario["threshold"] = cfg["threshold"]
    return scenario


# opening windows that every run contains: saturated iteration count, zero limits and maximum, a NaN
# threshold, a dropped and a faulted first fit
DIRECTED = [
    ({"limit": [255, 255, 255], "max_em": 3, "threshold": 0x00000000},
     {"fault": 0.0, "fail": 0.0, "drop": 0.0, "converge": 0.0}),
    ({"limit": [0, 0, 0], "max_em": 0}, {"fault": 0.0, "fail": 0.0, "drop": 0.0, "converge": 0.0}),
    ({"limit": [0, 0, 0], "max_em": 3}, {"fault": 0.0, "fail": 0.0, "drop": 0.0, "converge": 0.0}),
    ({"max_em": 3, "threshold": fp32.QNAN}, {"fault": 0.0, "fail": 0.0, "drop": 0.0, "converge": 1.0}),
    ({"max_em": 3}, {"fault": 0.0, "fail": 0.0, "drop": 1.0, "converge": 0.0}),
    ({"max_em": 3}, {"fault": 1.0, "fail": 0.0, "drop": 0.0, "converge": 0.0}),
    ({"max_em": 3}, {"fault": 0.0, "fail": 1.0, "drop": 0.0, "converge": 0.0}),
]


# edge flag windows, appended after the random ones
NEAR_EDGE = [0x80000000, 0x40FFFFFF, 0x41000001, 0x00000001, 0xC1000000]


def edge_window(max_em, positions, edge, count, ll_step=(16.0, 16.0, 16.0), **scenario):
    base = {"fault": 0.0, "fail": 0.0, "drop": 0.0, "converge": 1.0}
    base.update(scenario)
    base["positions"] = positions
    base["ll_step"] = dict(zip((1, 2, 3), ll_step))
    cfg = {"limit": [4, 4, 4], "max_em": max_em, "threshold": 0x00000000}
    return {"cfg": cfg, "scenario": base, "edge": edge, "count": count, "stale": None}


def edge_windows():
    windows = []

    # +0 or 8.0 in the last kept slot; after slots 1 and 2 the next window keeps fewer emitters, and its solver
    # passes the previous window's positions through beyond n, so that kept_par holds the edge value past the count
    for slot in range(3):
        for axis in range(2):
            for value in (fennel_model.ZERO, fennel_model.EIGHT):
                index = 1 + 3 * slot + axis
                windows.append(edge_window(slot + 1, {index: value}, True, slot + 1))
                if slot == 0:
                    continue
                if slot == 1 and axis == 0:
                    stale = edge_window(2, {}, False, 1, ll_step=(16.0, -16.0, 16.0), echo=True)
                elif slot == 1:
                    stale = edge_window(1, {}, False, 1, echo=True)
                else:
                    stale = edge_window(1 + axis, {}, False, 1 + axis, echo=True)
                stale["stale"] = (slot, axis, value)
                windows.append(stale)

    # with the limit, trial failed and trial dropped flags, and kept after a rejected third emitter
    windows.append(edge_window(1, {1: fennel_model.EIGHT}, True, 1, converge=0.0))
    windows.append(edge_window(2, {2: fennel_model.ZERO}, True, 1, fail_at=(2,)))
    windows.append(edge_window(2, {1: fennel_model.ZERO}, True, 1, drop_at=(2,)))
    windows.append(edge_window(3, {5: fennel_model.EIGHT}, True, 2, ll_step=(16.0, 16.0, -16.0)))

    # edge values only in a trial that is not kept, or in a first fit that drops
    windows.append(edge_window(2, {4: fennel_model.EIGHT}, False, 1, ll_step=(16.0, -16.0, 16.0)))
    windows.append(edge_window(2, {5: fennel_model.ZERO}, False, 1, drop_at=(2,)))
    windows.append(edge_window(1, {1: fennel_model.EIGHT}, False, 0, drop_at=(1,)))

    # near misses in every kept slot
    for value in NEAR_EDGE:
        for slot in range(3):
            for axis in range(2):
                windows.append(edge_window(3, {1 + 3 * slot + axis: value}, False, 3))
    return windows


def check_edge_window(spec, record, previous):
    flagged = bool(record["status"] & fennel_model.FLAG_EDGE)
    if flagged != spec["edge"] or record["count"] != spec["count"]:
        raise SystemExit(f"edge window {spec} gave status {record['status']:02x} count {record['count']}")
    if spec["stale"]:
        slot, axis, value = spec["stale"]
        held = previous["x" if axis == 0 else "y"]
        if previous["count"] <= slot or held[slot] != value:
            raise SystemExit(f"edge window {spec} does not follow a window with {value:08x} in slot {slot}")


def words(values, count=10):
    values = list(values) + [0] * (count - len(values))
    return " ".join(f"{value & 0xFFFFFFFF:08x}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--windows", type=int, default=400)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--corrupt", type=int, help="flip one bit of the background in this window's record")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    stats = {"status": {}, "passes": 0, "solves": 0}
    directed_edge = edge_windows()
    windows = args.windows + len(directed_edge)
    record = None
    for index in range(windows):
        previous = record
        spec = directed_edge[index - args.windows] if index >= args.windows else None
        cfg = random_config(rng)
        tag = rng.getrandbits(32)
        raw = random_pixels(rng)
        total, border, peak = fennel_model._window_sums(raw)
        error = rng.random() < 0.08
        tag_valid = not (error and rng.random() < 0.5)
        scenario = random_scenario(rng, cfg)
        if index < len(DIRECTED):
            cfg.update(DIRECTED[index][0])
            scenario.update(DIRECTED[index][1])
            scenario["threshold"] = cfg["threshold"]
            error = False
            tag_valid = True
        if spec:
            cfg.update(spec["cfg"])
            scenario.update(spec["scenario"])
            scenario["threshold"] = cfg["threshold"]
            error = False
            tag_valid = True
        script = Script(rng, scenario)
        fennel_model.pixel_pass = script.pixel_pass
        fennel_model.accumulate = script.accumulate
        fennel_model.solve = script.solve
        fennel_model.log_likelihood = script.log_likelihood
        record = fennel_model.fit_window(None if error else raw, tag, cfg, None, tag_valid)
        if spec:
            check_edge_window(spec, record, previous)

        lines.append(f"{KIND_WINDOW} {tag:08x} {int(error)} {int(tag_valid)} {total:08x} {border:08x} {peak:02x} "
                     f"{cfg['limit'][0]:02x} {cfg['limit'][1]:02x} {cfg['limit'][2]:02x} {cfg['max_em']:x} "
                     f"{words([cfg['tol'], cfg['threshold'], cfg['floor'], cfg['bg_min'], cfg['gain']], 5)}")
        for event in script.events:
            n = 1 + 3 * event["m"]
            if event["kind"] == KIND_PASS:
                stats["passes"] += 1
                lines.append(f"{KIND_PASS} {event['m']:x} {int(event['fault'])} {event['res_max']:08x} "
                             f"{event['res_max_idx']:02x} {words(event['par'][:n])}")
            else:
                stats["solves"] += 1
                lines.append(f"{KIND_SOLVE} {event['ll_only']:x} {event['m']:x} {words(event['par'][:n])} "
                             f"{int(event['fail'])} {int(event['dropped'])} {int(event['converged'])} "
                             f"{event['ll']:08x} {words(event['par_out'])} {event['echo']}")
        emitters = []
        for e in range(3):
            if e < record["count"]:
                emitters += [record["x"][e], record["y"][e], record["intensity"][e]]
            else:
                emitters += [0, 0, 0]
        bg = record["bg"]
        if args.corrupt == index:
            bg ^= 1
        lines.append(f"{KIND_RECORD} {record['tag']:08x} {record['status']:02x} {record['count']:x} "
                     f"{record['iterations']:02x} {bg:08x} {record['ll']:08x} {words(emitters, 9)} "
                     f"{int(bool(spec and spec['stale']))}")
        stats["status"][record["status"]] = stats["status"].get(record["status"], 0) + 1
        stats["saturated"] = stats.get("saturated", 0) + int(record["iterations"] == 255)
        if spec:
            stats["edge"] = stats.get("edge", 0) + 1
            stats["stale"] = stats.get("stale", 0) + int(bool(spec["stale"]))

    with open(args.output, "w") as out:
        out.write(f"{windows}\n")
        out.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{code:02x}: {count}" for code, count in sorted(stats["status"].items()))
    print(f"statuses {summary}; passes {stats['passes']}; solves {stats['solves']}; "
          f"saturated {stats['saturated']}; edge flag windows {stats['edge']}, stale {stats['stale']}",
          file=sys.stderr)
    print(windows)


if __name__ == "__main__":
    main()
