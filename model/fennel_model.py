import math

import fp32
import rcp_log
from fp32 import ONE, ZERO, add, sub, mul, div, sqrt, i2f, gt, ge, lt, le, neg, abs_

SIXTEEN = 0x41800000
EIGHT = 0x41000000
TWO = 0x40000000
EIGHTY_ONE = 0x42A20000
SCALE_PIXEL = 0x3D800000
SCALE_BORDER = 0x3B000000
MASK32 = 0xFFFFFFFF

SIZE = 9
PIXELS = 81
NODES = 128
BORDER = [k for k in range(PIXELS) if k // SIZE in (0, SIZE - 1) or k % SIZE in (0, SIZE - 1)]

STATUS_DROPPED = 0x01
STATUS_FAILED = 0x02
STATUS_LENGTH = 0x08
STATUS_LENGTH_RESET = 0x09
FLAG_TRIAL_DROPPED = 0x10
FLAG_TRIAL_FAILED = 0x20
FLAG_LIMIT = 0x40
FLAG_EDGE = 0x80


# gaussian table

def psf_table(sigma):
    # G and D are evaluated in double at s = q/16 for q = 0 to 128, and each
    # slope is the double difference to the next node; every value is then
    # rounded once to binary32
    scale = math.sqrt(2.0) * sigma
    peak = 1.0 / (math.sqrt(2.0 * math.pi) * sigma)

    def value(s):
        return 0.5 * (math.erf((s + 0.5) / scale) - math.erf((s - 0.5) / scale))

    def slope(s):
        return peak * (math.exp(-((s + 0.5) / scale) ** 2) - math.exp(-((s - 0.5) / scale) ** 2))

    words = []
    for q in range(NODES):
        here = q / 16.0
        there = (q + 1) / 16.0
        g_word = fp32.from_float(value(here)) | fp32.from_float(value(there) - value(here)) << 32
        d_word = fp32.from_float(slope(here)) | fp32.from_float(slope(there) - slope(here)) << 32
        words.append(g_word)
        words.append(d_word)
    return words


def _node(table, q):
    g_word = table[2 * q]
    d_word = table[2 * q + 1]
    return g_word & MASK32, g_word >> 32, d_word & MASK32, d_word >> 32


def _node_index(u):
    # u is never negative; anything at or above 128 (inf included) saturates
    exponent = (u >> 23) & 0xFF
    if exponent < 127:
        return 0
    if exponent >= 127 + 7:
        return NODES - 1
    significand = (u & 0x7FFFFF) | 0x800000
    return min(NODES - 1, significand >> (150 - exponent))


def _factor(table, index, coordinate, intensity):
    t = sub(i2f(index), coordinate)
    u = mul(abs_(t), SIXTEEN)
    q = _node_index(u)
    f = sub(u, i2f(q))
    g_node, g_slope, d_node, d_slope = _node(table, q)
    g = add(g_node, mul(f, g_slope))
    h = add(d_node, mul(f, d_slope))
    gd = neg(h) if gt(t, ZERO) else h
    return g, mul(intensity, g), mul(intensity, gd)


# evaluator

def pixel_data(raw_pixels):
    return [mul(i2f(raw), SCALE_PIXEL) for raw in raw_pixels]


def factors(par, m, table):
    result = {"gx": [], "hx": [], "cx": [], "gy": [], "cy": []}
    for e in range(m):
        x = par[1 + 3 * e]
        y = par[2 + 3 * e]
        intensity = par[3 + 3 * e]
        columns = [_factor(table, i, x, intensity) for i in range(SIZE)]
        rows = [_factor(table, j, y, intensity) for j in range(SIZE)]
        result["gx"].append([c[0] for c in columns])
        result["hx"].append([c[1] for c in columns])
        result["cx"].append([c[2] for c in columns])
        result["gy"].append([r[0] for r in rows])
        result["cy"].append([r[2] for r in rows])
    return result


def pixel_pass(par, m, table, pixels):
    table_factors = factors(par, m, table)
    gx = table_factors["gx"]
    hx = table_factors["hx"]
    cx = table_factors["cx"]
    gy = table_factors["gy"]
    cy = table_factors["cy"]

    vectors = []
    fault = False
    res_max = None
    res_max_idx = 0
    for k in range(PIXELS):
        i = k % SIZE
        j = k // SIZE
        jacobian = [ZERO] * 10
        jacobian[0] = ONE
        mu = par[0]
        for e in range(m):
            a = mul(gx[e][i], gy[e][j])
            s = mul(hx[e][i], gy[e][j])
            jacobian[1 + 3 * e] = mul(cx[e][i], gy[e][j])
            jacobian[2 + 3 * e] = mul(gx[e][i], cy[e][j])
            jacobian[3 + 3 * e] = a
            mu = add(mu, s)

        w, rcp_fault = rcp_log.rcp(mu)
        l, ln_fault = rcp_log.ln(mu)
        fault = fault or rcp_fault or ln_fault
        d = pixels[k]
        r = sub(d, mu)
        term = sub(mul(d, l), mu)

        weights = [ZERO] * 10
        weights[0] = w
        for p in range(1, 1 + 3 * m):
            weights[p] = mul(w, jacobian[p])

        if k == 0 or gt(r, res_max):
            res_max = r
            res_max_idx = k
        vectors.append({"J": jacobian, "W": weights, "r": r, "term": term, "mu": mu, "w": w, "l": l})
    return vectors, res_max, res_max_idx, fault


# sums

def entries(n):
    return [(i, j) for j in range(n + 1) for i in range(j, n + 1)]


def _product(vector, i, j, n):
    if i < n:
        return mul(vector["W"][i], vector["J"][j])
    if j < n:
        return mul(vector["W"][j], vector["r"])
    return mul(vector["term"], ONE)


def accumulate(vectors, n):
    sums = []
    for i, j in entries(n):
        total = ZERO
        for vector in vectors:
            total = add(total, _product(vector, i, j, n))
        sums.append(total)
    return sums


def log_likelihood(vectors):
    total = ZERO
    for vector in vectors:
        total = add(total, mul(vector["term"], ONE))
    return total


# solver

def solve(sums, par, m, floor, bg_min, tol, notes=None):
    n = 1 + 3 * m
    matrix = [[ZERO] * (n + 1) for _ in range(n + 1)]
    for (i, j), value in zip(entries(n), sums):
        matrix[i][j] = value
    ll = matrix[n][n]
    par_in = list(par[:n])

    # right-looking cholesky, row n becomes the forward substitution
    inverse = [ZERO] * n
    for k in range(n):
        if not gt(matrix[k][k], ZERO):
            return par_in, True, False, False, ll
        inverse[k] = div(ONE, sqrt(matrix[k][k]))
        for i in range(k + 1, n + 1):
            matrix[i][k] = mul(matrix[i][k], inverse[k])
        for j in range(k + 1, n):
            for i in range(j, n + 1):
                matrix[i][j] = sub(matrix[i][j], mul(matrix[i][k], matrix[j][k]))

    # back substitution
    pending = [matrix[n][i] for i in range(n)]
    delta = [ZERO] * n
    for k in range(n - 1, -1, -1):
        delta[k] = mul(pending[k], inverse[k])
        for i in range(k):
            pending[i] = sub(pending[i], mul(matrix[k][i], delta[k]))

    # update and clamps
    par_out = [add(p, d) for p, d in zip(par_in, delta)]
    if not gt(par_out[0], bg_min):
        par_out[0] = bg_min
        if notes is not None:
            notes.add("clamp_bg")
    for e in range(m):
        for p in (1 + 3 * e, 2 + 3 * e):
            value = par_out[p]
            if not gt(value, ZERO):
                value = ZERO
            if not lt(value, EIGHT):
                value = EIGHT
            if value != par_out[p] and notes is not None:
                notes.add("clamp_pos")
            par_out[p] = value

    dropped = any(not ge(par_out[3 + 3 * e], floor) for e in range(m))
    converged = all(le(abs_(delta[p]), tol) for e in range(m) for p in (1 + 3 * e, 2 + 3 * e))
    return par_out, False, dropped, converged, ll


# starting values

def _window_sums(pixels_raw):
    total = sum(pixels_raw)
    border = sum(pixels_raw[k] for k in BORDER)
    peak = 0
    for k in range(1, PIXELS):
        if pixels_raw[k] > pixels_raw[peak]:
            peak = k
    return total, border, peak


def _raise(value, limit):
    return value if ge(value, limit) else limit


def start_values(pixels_raw, bg_min, floor):
    total, border, peak = _window_sums(pixels_raw)
    b = mul(i2f(border), SCALE_BORDER)
    b = b if gt(b, bg_min) else bg_min
    intensity = sub(mul(i2f(total), SCALE_PIXEL), mul(EIGHTY_ONE, b))
    return [b, i2f(peak % SIZE), i2f(peak // SIZE), _raise(intensity, floor)]


# settings

def config(limit=(10, 10, 10), max_em=3, tol=0.01, threshold=20.0, floor=10.0, bg_min=0.25, gain=1.0):
    # an int is taken as a binary32 pattern and a float as its value
    def pattern(value):
        return value if isinstance(value, int) else fp32.from_float(value)

    return {
        "limit": list(limit),
        "max_em": max_em,
        "tol": pattern(tol),
        "threshold": pattern(threshold),
        "floor": pattern(floor),
        "bg_min": pattern(bg_min),
        "gain": pattern(gain),
    }


def register_values(cfg):
    limits = cfg["limit"][0] & 0xFF
    limits |= (cfg["limit"][1] & 0xFF) << 8
    limits |= (cfg["limit"][2] & 0xFF) << 16
    limits |= (cfg["max_em"] & 0x3) << 24
    return {
        "LIMITS": limits,
        "TOLERANCE": cfg["tol"] | cfg["threshold"] << 32,
        "FLOOR": cfg["floor"] | cfg["bg_min"] << 32,
        "GAIN": cfg["gain"],
    }


def config_from_registers(limits, tolerance, floor, gain):
    return {
        "limit": [limits & 0xFF, (limits >> 8) & 0xFF, (limits >> 16) & 0xFF],
        "max_em": (limits >> 24) & 0x3,
        "tol": tolerance & MASK32,
        "threshold": (tolerance >> 32) & MASK32,
        "floor": floor & MASK32,
        "bg_min": (floor >> 32) & MASK32,
        "gain": gain & MASK32,
    }


# one fit at m emitters

def _fit(pixels, par, m, table, limit, cfg):
    n = 1 + 3 * m
    notes = set()
    fit = {"m": m, "start": list(par), "updates": 0, "converged": False, "outcome": "ok", "notes": notes}
    while True:
        vectors, _, _, fault = pixel_pass(par, m, table, pixels)
        if fault:
            fit["outcome"] = "fail"
            fit["cause"] = "fault"
            return fit
        sums = accumulate(vectors, n)
        par_out, fail, dropped, converged, _ = solve(sums, par, m, cfg["floor"], cfg["bg_min"], cfg["tol"], notes)
        if fail:
            fit["outcome"] = "fail"
            fit["cause"] = "pivot"
            return fit
        fit["updates"] += 1
        par = par_out
        if dropped:
            fit["outcome"] = "drop"
            return fit
        fit["converged"] = converged
        if converged or fit["updates"] >= limit:
            break

    # final pass at the reported parameters
    vectors, res_max, res_max_idx, fault = pixel_pass(par, m, table, pixels)
    if fault:
        fit["outcome"] = "fail"
        fit["cause"] = "fault"
        return fit
    fit.update(par=par, ll=log_likelihood(vectors), res_max=res_max, res_max_idx=res_max_idx)
    return fit


def on_edge(par, m):
    # an x or y that the position clamp holds at +0 or 8.0
    return any(par[p] in (ZERO, EIGHT) for e in range(m) for p in (1 + 3 * e, 2 + 3 * e))


def _record(tag, status, count, iterations, bg, ll, par=None):
    record = {"tag": tag, "status": status, "count": count, "iterations": min(iterations, 255),
              "bg": bg, "ll": ll, "x": [], "y": [], "intensity": []}
    for e in range(count):
        record["x"].append(par[1 + 3 * e])
        record["y"].append(par[2 + 3 * e])
        record["intensity"].append(par[3 + 3 * e])
    return record


def length_error_record(tag, tag_valid=True):
    if tag_valid:
        return _record(tag & MASK32, STATUS_LENGTH, 0, 0, ZERO, ZERO)
    return _record(0, STATUS_LENGTH_RESET, 0, 0, ZERO, ZERO)


def fit_window(raw_pixels, tag, cfg, table, tag_valid=True):
    if raw_pixels is None or not tag_valid:
        record = length_error_record(tag, tag_valid)
        record["fits"] = []
        return record

    limits = [max(1, limit & 0xFF) for limit in cfg["limit"]]
    max_em = max(1, cfg["max_em"] & 0x3)
    pixels = pixel_data(raw_pixels)
    start = start_values(raw_pixels, cfg["bg_min"], cfg["floor"])

    # one emitter
    fits = [_fit(pixels, start, 1, table, limits[0], cfg)]
    iterations = fits[0]["updates"]
    if fits[0]["outcome"] != "ok":
        status = STATUS_DROPPED if fits[0]["outcome"] == "drop" else STATUS_FAILED
        record = _record(tag, status, 0, iterations, start[0], ZERO)
        record["fits"] = fits
        return record

    # trials with one more emitter
    kept = fits[0]
    flags = 0
    while kept["m"] < max_em:
        index = kept["res_max_idx"]
        added = [i2f(index % SIZE), i2f(index // SIZE), _raise(mul(kept["res_max"], cfg["gain"]), cfg["floor"])]
        trial = _fit(pixels, kept["par"] + added, kept["m"] + 1, table, limits[kept["m"]], cfg)
        fits.append(trial)
        iterations += trial["updates"]
        if trial["outcome"] == "drop":
            flags |= FLAG_TRIAL_DROPPED
            break
        if trial["outcome"] == "fail":
            flags |= FLAG_TRIAL_FAILED
            break
        trial["ratio"] = mul(TWO, sub(trial["ll"], kept["ll"]))
        if not ge(trial["ratio"], cfg["threshold"]):
            trial["outcome"] = "reject"
            break
        kept = trial

    kept["outcome"] = "kept"
    if not kept["converged"]:
        flags |= FLAG_LIMIT
    if on_edge(kept["par"], kept["m"]):
        flags |= FLAG_EDGE
    record = _record(tag, flags, kept["m"], iterations, kept["par"][0], kept["ll"], kept["par"])
    record["fits"] = fits
    return record


# stream formats

def result_beats(record):
    header = record["tag"] & MASK32
    header |= (record["status"] & 0xFF) << 32
    header |= (record["count"] & 0x3) << 40
    header |= (record["iterations"] & 0xFF) << 48
    beats = [header, record["bg"] | record["ll"] << 32]
    for e in range(record["count"]):
        beats.append(record["x"][e] | record["y"][e] << 32)
        beats.append(record["intensity"][e])
    return [(int(k == len(beats) - 1), beat) for k, beat in enumerate(beats)]


def length_error_beats(tag, tag_valid=True):
    return result_beats(length_error_record(tag, tag_valid))


def window_beats(raw_pixels, tag, header_high=0, spare=0):
    beats = [(0, (tag & MASK32) | (header_high & MASK32) << 32)]
    for b in range(21):
        word = 0
        for lane in range(4):
            k = 4 * b + lane
            value = raw_pixels[k] if k < PIXELS else (spare >> (16 * (lane - 1))) & 0xFFFF
            word |= (value & 0xFFFF) << (16 * lane)
        beats.append((int(b == 20), word))
    return beats
