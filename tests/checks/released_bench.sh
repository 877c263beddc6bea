#!/bin/bash
# usage: tests/checks/released_bench.sh rtl FOLDER | rtl FILE... | netlist NETLIST
# The released testbench and cases (tb/, tests/cases) on other RTL or on a netlist with the kit's cell models.
# The results that fail must be exactly those listed in tests/checks/edge_results.tsv, each in header bit 39
# alone. DESIGN_FILE gives the core period.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RELEASED_OUT:-$root/build/released_bench}
expected=${EDGE_RESULTS:-tests/checks/edge_results.tsv}
design_file=${DESIGN_FILE:-design.json}
run_seconds=${RUN_SECONDS:-7200}
jobs=4
rm -rf "$out"
mkdir -p "$out"
cd "$root"

fail() {
  echo "FAIL released bench: $*"
  exit 1
}

read -r -d '' helper <<'EOF' || true
import re
import sys
from pathlib import Path

# A wrong header costs a result two errors and the bench stops at 20, so numeric runs in chunks of nine.
CHUNK = 9


def packets(path):
    beats = [line.strip() for line in open(path) if line.strip()]
    found, current = [], []
    for beat in beats:
        current.append(beat)
        if beat[0] == "1":
            found.append(current)
            current = []
    if current:
        raise SystemExit(f"{path} ends inside a packet")
    return found


def groups(folder):
    words = [int(line, 16) for line in open(folder / "groups.hex") if line.strip()]
    return [(k, words[1 + 3 * k]) for k in range(words[0])]


def index(cases):
    found = {}
    for folder in sorted(path for path in cases.iterdir() if (path / "groups.hex").exists()):
        for k, count in groups(folder):
            windows = packets(folder / f"g{k}_win.hex")
            if len(windows) != count:
                raise SystemExit(f"{folder}/g{k}_win.hex holds {len(windows)} windows, groups.hex {count}")
            for w, window in enumerate(windows):
                found[(folder.name, int(window[0], 16) & 0xFFFFFFFF)] = (k, w)
    return found


def chunk(cases, out):
    source = cases / "numeric"
    windows = []
    for k, _ in groups(source):
        for window, result in zip(packets(source / f"g{k}_win.hex"), packets(source / f"g{k}_exp.hex")):
            windows.append((k, window, result))
    for number, start in enumerate(range(0, len(windows), CHUNK)):
        folder = out / f"numeric_{number}"
        (folder / "numeric").mkdir(parents=True)
        (folder / "pivot").symlink_to((cases / "pivot").resolve())
        picked = {}
        for k, window, result in windows[start:start + CHUNK]:
            picked.setdefault(k, []).append((window, result))
        counts = [len(picked)]
        for local, (k, members) in enumerate(picked.items()):
            for kind in ("table", "cfg"):
                (folder / "numeric" / f"g{local}_{kind}.hex").write_text((source / f"g{k}_{kind}.hex").read_text())
            window_beats = [beat for window, _ in members for beat in window]
            result_beats = [beat for _, result in members for beat in result]
            (folder / "numeric" / f"g{local}_win.hex").write_text("".join(beat + "\n" for beat in window_beats))
            (folder / "numeric" / f"g{local}_exp.hex").write_text("".join(beat + "\n" for beat in result_beats))
            counts += [len(members), len(window_beats), len(result_beats)]
        (folder / "numeric" / "groups.hex").write_text("".join(f"{value:08x}\n" for value in counts))
        print(folder)


LABELLED = re.compile(r"^BENCH FAIL result stream at [^:]*: (\w+) g\d+ w\d+ tag ([0-9a-f]{8}): (.*)$")
BEAT = re.compile(r"^beat (\d+) is ([0-9a-f]+), expected ([0-9a-f]+)$")
ZERO_FIELDS = re.compile(r"^BENCH FAIL result stream at [^:]*: header ([0-9a-f]{16}) has bits set in zero fields$")
SUMMARY = re.compile(r"^BENCH FAIL \S*: \d+ errors$")
FLAG = 1 << 39


def verdict(cases, expected_path, logs):
    released = index(cases)
    expected = set()
    for line in open(expected_path):
        fields = line.split()
        if not fields or fields[0] == "case":
            continue
        case, group, window, tag = fields
        expected.add((case, int(group), int(window), int(tag, 16)))
    failing = set()
    problems = []
    for log in logs:
        name = Path(log).stem.removeprefix("run_")
        status = Path(log).with_suffix(".status").read_text().strip()
        lines = open(log, errors="replace").read().splitlines()
        verdicts = [line for line in lines if line == "BENCH PASS" or SUMMARY.match(line)]
        if status != "0" or len(verdicts) != 1:
            problems.append(f"{name}: exit {status}, {len(verdicts)} verdict lines, see {log}")
        labels, headers = {}, []
        for line in lines:
            if not line.startswith("BENCH FAIL") or SUMMARY.match(line):
                continue
            labelled = LABELLED.match(line)
            zero_fields = ZERO_FIELDS.match(line)
            beat = BEAT.match(labelled.group(3)) if labelled else None
            flag_only = beat and beat.group(1) == "0" and int(beat.group(2), 16) ^ int(beat.group(3), 16) == FLAG
            if flag_only and int(beat.group(2), 16) & FLAG:
                tag = int(labelled.group(2), 16)
                key = (labelled.group(1), tag)
                if key not in released:
                    problems.append(f"{name}: no released window of {labelled.group(1)} has tag {tag:08x}")
                    continue
                labels[key] = (labelled.group(1), *released[key], tag)
            elif zero_fields:
                headers.append(int(zero_fields.group(1), 16))
            else:
                problems.append(f"{name}: {line}")
        if any("stopping after" in line for line in lines):
            problems.append(f"{name}: the bench stopped at its error limit, so later results went unchecked")
        for header in headers:
            others = (header >> 42 & 0x3F) or header >> 56
            if others or not header & FLAG or not any(key[1] == header & 0xFFFFFFFF for key in labels):
                problems.append(f"{name}: header {header:016x} fails beyond bit 39 or without its result")
        shown = sorted(labels.values())
        print(f"run {name}: " + ("failing results" if shown else "no failing result") + "".join(
            f"\n  {case} g{group} w{window} tag {tag:08x}" for case, group, window, tag in shown))
        failing.update(shown)
    for case, group, window, tag in sorted(expected - failing):
        problems.append(f"expected to fail, but passed or never ran: {case} g{group} w{window} tag {tag:08x}")
    for case, group, window, tag in sorted(failing - expected):
        problems.append(f"failed, but not expected: {case} g{group} w{window} tag {tag:08x}")
    for problem in problems:
        print(f"  {problem}")
    if problems or not expected:
        print(f"FAIL released bench: {len(failing)} failing results against {len(expected)} expected, "
              f"{len(problems)} problems")
        return 1
    print(f"PASS released bench: the {len(failing)} failing results are exactly those of {expected_path}, "
          f"each in header bit 39 alone")
    return 0


if sys.argv[1] == "chunk":
    chunk(Path(sys.argv[2]), Path(sys.argv[3]))
else:
    sys.exit(verdict(Path(sys.argv[2]), sys.argv[3], sys.argv[4:]))
EOF

# released bench and runs, the period of the grade
test -f "$expected" || fail "no expected list $expected"
test -f "$design_file" || fail "no design file $design_file"
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file") \
  || fail "no core period in $design_file"
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
test ${#runs[@]} -gt 0 || fail "no bench runs in design.json"
for file in "${bench[@]}"; do
  [[ "$file" == tb/* ]] || fail "$file is not a file of the released bench"
done

# design under test
mode=${1:-}
shift || true
flags=()
case "$mode" in
  rtl)
    test $# -gt 0 || fail "no RTL given"
    if [ $# -eq 1 ] && [ -d "$1" ]; then
      mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
        | sed "s|^rtl/|${1%/}/|")
    else
      sources=("$@")
    fi
    ;;
  netlist)
    test $# -eq 1 || fail "give one netlist"
    platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
    test -d "$platform" || fail "no ASAP7 platform at $platform"
    mapfile -t cells < <(python3 -c 'import sys; sys.path.insert(0, "scripts"); import power_ratio
print("\n".join(power_ratio.write_cell_models(sys.argv[1], sys.argv[2])))' "$platform" "$out/cells") \
      || fail "no cell models"
    test ${#cells[@]} -gt 0 || fail "no cell models"
    sources=("$1" "${cells[@]}")
    flags=(-Wno-MODDUP --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")
    ;;
  *)
    echo "usage: tests/checks/released_bench.sh rtl FOLDER | rtl FILE... | netlist NETLIST"
    exit 1
    ;;
esac
for file in "${sources[@]}" "${bench[@]}"; do
  test -f "$file" || fail "$file is missing"
done

# numeric in chunks, the quarter run over every window
python3 -c "$helper" chunk tests/cases "$out/cases" > "$out/chunks.txt" || fail "the numeric case does not split"
planned=()
for run in "${runs[@]}"; do
  case "$run" in
    +test=numeric*)
      while read -r folder; do
        planned+=("$run +cases=$folder")
      done < "$out/chunks.txt"
      ;;
    +test=quarter*) planned+=("$run +windows=0 +watchdog_us=10000") ;;
    *) planned+=("$run") ;;
  esac
done

# build
if ! timeout "$run_seconds" verilator --binary -j $jobs --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module fennel_lfe_tb -Itb \
     "${flags[@]}" --Mdir "$out/obj" -o bench tests/models/*.sv "${sources[@]}" "${bench[@]}" > "$out/build.log" 2>&1
then
  tail -20 "$out/build.log"
  fail "the bench does not build, see $out/build.log"
fi

# runs, four at a time
logs=()
for run in "${planned[@]}"; do
  name=$(echo "$run" | sed "s|$out/cases/||; s|^+||; s| +|,|g" | tr -c 'A-Za-z0-9=,\n' '_')
  log=$out/run_$name.log
  logs+=("$log")
  read -ra plusargs <<< "$run"
  (
    status=0
    timeout "$run_seconds" "$out/obj/bench" "${plusargs[@]}" +period_ns=$period_ns +verilator+rand+reset+2 \
      +verilator+seed+1 > "$log" 2>&1 || status=$?
    echo $status > "${log%.log}.status"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n || true
  done
done
wait

python3 -c "$helper" verdict tests/cases "$expected" "${logs[@]}"
