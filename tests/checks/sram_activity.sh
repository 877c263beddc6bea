#!/bin/bash
# usage: [DESIGN_FILE=F] [BENCH_TOP=F] [CASE_DIR=D] tests/checks/sram_activity.sh [RTL_PATCH]
# Reads, writes and clock edges of every SRAM macro in the workload run of the design file's bench (default
# design.json) on its RTL, for the whole run and for the workload's span, with the windows of each. A patch,
# with paths as in the repository, is applied to a copy of the RTL and never to the RTL itself.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SRAM_OUT:-$root/build/sram_activity}
design_file=${DESIGN_FILE:-design.json}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

source scripts/rtl_sources.sh
rtl_sources "sram activity" "$out" "$design_file" "$@" || exit 1

# the bench top gets the monitor in a copy, and the monitor comes from the bench's own folder
inputs=$(python3 scripts/bench_inputs.py --design "$design_file" --place tb_sram_monitor u_sram_monitor \
  "$out/bench_top.sv") || { echo "FAIL sram activity: $inputs"; exit 1; }
eval "$inputs"
echo "sram activity: $design_file, bench top $bench_top (instance $placement), cases $cases"
if ! printf '%s\n' "${bench[@]}" | grep -q "tb_sram_monitor.sv"; then
  bench+=("$bench_folder/tb_sram_monitor.sv")
fi
for file in "${sources[@]}" "${bench[@]}"; do
  test -f "$file" || { echo "FAIL sram activity: $file is missing"; exit 1; }
done

# A name in a bind connection that the design lacks would become an undriven net, so it stops the build.
if ! timeout 1800 verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Werror-IMPLICIT --x-initial unique --x-assign unique \
     --top-module fennel_lfe_tb -I"$bench_folder" --Mdir "$out/obj" -o bench tests/models/*.sv "${sources[@]}" \
     "${bench[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL sram activity: the bench does not build, see $out/build.log"
  exit 1
fi

# The first run finds the workload's span, and the second counts within it.
plusargs=(+cases="$cases" +test=workload +period_ns=$period_ns +verilator+rand+reset+2 +verilator+seed+1)
bench_run() {
  local log=$1
  shift
  local status=0
  timeout 1800 "$out/obj/bench" "${plusargs[@]}" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "log in $log"
    echo "FAIL sram activity: $(grep -m1 "^BENCH FAIL" "$log" || echo "exit $status, no BENCH PASS")"
    exit 1
  fi
}
bench_run "$out/span.log"
from=$(sed -n 's/^FIGURE workload_start_ns \([0-9]*\)$/\1/p' "$out/span.log")
to=$(sed -n 's/^FIGURE workload_end_ns \([0-9]*\)$/\1/p' "$out/span.log")
if [ -z "$from" ] || [ -z "$to" ] || [ "$to" -le "$from" ]; then
  echo "FAIL sram activity: the workload run gives no span, see $out/span.log"
  exit 1
fi
bench_run "$out/workload.log" +sram_from_ns="$from" +sram_to_ns="$to"

python3 - "$out/span.log" "$out/workload.log" "$out/counts.tsv" "$design_file" "$period_ns" <<'PYTHON'
import json
import re
import sys

first, log, table, design_file = sys.argv[1:5]
period_ns = float(sys.argv[5])
CLOCK = re.compile(r"^sram clock (\S+) (\S+) (\S+) serves=(\S+) run (\d+) (\d+) (\d+) (\d+) "
                   r"span (\d+) (\d+) (\d+) (\d+)$")
TOGGLES = re.compile(r"^sram toggles (\S+) (\S+) (\S+) width=\d+ run (\d+) span (\d+)$")
MODEL = re.compile(r"^sram model (\S+) enabled (\d+)$")
FORWARDING = re.compile(r"^sram forwarding (\S+) run writes ((?:\d+ ){4})forwarded ((?:\d+ ){4})"
                        r"span writes ((?:\d+ ){4})forwarded ((?:\d+ ){4})overwritten (\d+) mismatches (\d+)$")
SCOPES = ("run", "span")


def fail(message):
    print(f"FAIL sram activity: {message}")
    sys.exit(1)


# run length and windows
text = open(log).read()
figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
for name in ("workload_start_ns", "workload_end_ns", "window_cycles", "cycles"):
    if name not in figures:
        fail(f"no FIGURE {name} in {log}")
if dict(re.findall(r"^FIGURE (\w+) (\d+)$", open(first).read(), re.M)) != figures:
    fail("the two workload runs give different figures")
results = re.search(r"^(\d+) results, ", text, re.M)
mix = re.search(r"^workload mix: (\d+) results with no emitter, (\d+) with one, (\d+) with two, (\d+) with three$",
                text, re.M)
if not results or not mix:
    fail(f"no result count or workload mix in {log}")
span_ns = int(figures["workload_end_ns"]) - int(figures["workload_start_ns"])
windows = {"run": int(results.group(1)), "span": sum(int(value) for value in mix.groups())}
cycles = {"run": int(figures["cycles"]), "span": round(span_ns / period_ns)}

# monitor lines
macros = {}
models = {}
lanes = {}
for line in text.splitlines():
    if not line.startswith("sram "):
        continue
    if match := CLOCK.match(line):
        path, cell, pin, serves = match.groups()[:4]
        counts = list(map(int, match.groups()[4:]))
        macro = macros.setdefault(path, {"cell": cell, "clocks": {}, "toggles": {}})
        macro["clocks"][pin] = {"serves": serves.split(","), "run": counts[:4], "span": counts[4:]}
    elif match := TOGGLES.match(line):
        path, cell, pin, run, span = match.groups()
        macro = macros.setdefault(path, {"cell": cell, "clocks": {}, "toggles": {}})
        macro["toggles"][pin] = {"run": int(run), "span": int(span)}
    elif match := MODEL.match(line):
        models[match.group(1)] = int(match.group(2))
    elif match := FORWARDING.match(line):
        numbers = [list(map(int, group.split())) for group in match.groups()[1:5]]
        lanes[match.group(1)] = {"run": numbers[0:2], "span": numbers[2:4], "overwritten": int(match.group(6)),
                                 "mismatches": int(match.group(7))}
    else:
        fail(f"unparsed line: {line}")

# every listed macro is counted, and the counts agree with the models' own
design = json.load(open(design_file))
cells = {macro["cell"] for macro in macros.values()}
for cell in design["macros"]:
    if cell not in cells:
        fail(f"no instance of {cell} was counted")
if set(models) != set(macros):
    fail(f"the models list {len(models)} instances and the monitor {len(macros)}")
summary = {}
for path, macro in sorted(macros.items()):
    if not macro["clocks"] or not macro["toggles"]:
        fail(f"{path} has no clock or no input pin counted")
    entry = {"cell": macro["cell"]}
    for scope in SCOPES:
        reads = sum(clock[scope][1] + clock[scope][3] for clock in macro["clocks"].values()
                    if "read" in clock["serves"])
        writes = sum(clock[scope][2] + clock[scope][3] for clock in macro["clocks"].values()
                     if "write" in clock["serves"])
        entry[scope] = {"reads": reads, "writes": writes}
    if entry["run"]["reads"] + entry["run"]["writes"] != models[path]:
        fail(f"{path}: {entry['run']['reads']} reads and {entry['run']['writes']} writes, "
             f"the model counts {models[path]} enabled cycles")
    summary[path] = entry
for path, lane in lanes.items():
    if lane["mismatches"]:
        fail(f"{path}: {lane['mismatches']} adds or writes of the register file do not follow a vector by the "
             "pipeline depth, or an add takes other than one source")
    macro = [name for name in macros if name.startswith(path + ".")]
    # Before the first reset the lane's flops hold random values and may write, so the span is compared.
    if len(macro) != 1 or sum(lane["span"][0]) != summary[macro[0]]["span"]["writes"]:
        fail(f"{path}: the lane's writes do not match its register file")
if not lanes:
    fail("no accumulator lane was counted")

# tables
print(f"workload run: {cycles['run']} cycles, {windows['run']} windows; workload span {figures['workload_start_ns']} "
      f"to {figures['workload_end_ns']} ns: {cycles['span']} cycles, {windows['span']} windows, "
      f"{figures['window_cycles']} cycles a window back to back")
rows = []
for scope in SCOPES:
    print(f"{scope}: totals, then per window")
    print(f"  {'instance':<34}{'pin':<6}{'reads':>9}{'writes':>9}{'edges':>9}{'no access':>10}{'other port':>11}"
          f"{'reads':>9}{'writes':>9}{'edges':>9}{'no access':>10}{'other port':>11}")
    for path, macro in sorted(macros.items()):
        name = path.removeprefix("fennel_lfe_tb.dut.")
        for pin, clock in sorted(macro["clocks"].items()):
            counts = clock[scope]
            edges = sum(counts)
            served = [index for index in range(1, 4) if ("read" in clock["serves"] and index & 1)
                      or ("write" in clock["serves"] and index & 2)]
            other = sum(counts[index] for index in range(1, 4) if index not in served)
            reads = summary[path][scope]["reads"]
            writes = summary[path][scope]["writes"]
            values = [reads, writes, edges, counts[0], other]
            per = [value / windows[scope] for value in values]
            print(f"  {name:<34}{pin:<6}" + "".join(f"{value:>9}" for value in values[:3])
                  + f"{values[3]:>10}{values[4]:>11}" + "".join(f"{value:>9.1f}" for value in per[:3])
                  + f"{per[3]:>10.1f}{per[4]:>11.1f}")
            rows.append((scope, name, macro["cell"], f"clock:{pin}", edges))
        for pin, toggles in sorted(macro["toggles"].items()):
            rows.append((scope, name, macro["cell"], f"toggles:{pin}", toggles[scope]))
        rows.append((scope, name, macro["cell"], "reads", summary[path][scope]["reads"]))
        rows.append((scope, name, macro["cell"], "writes", summary[path][scope]["writes"]))

print("register file writes whose sum comes back through the hold registers before a read, by pass size")
print(f"  {'lane':<22}{'scope':<6}" + "".join(f"{'writes ' + size:>11}{'held ' + size:>9}" for size in ("4", "7", "10"))
      + f"{'no vector':>11}{'unread':>8}")
for path, lane in sorted(lanes.items()):
    for scope in SCOPES:
        writes, forwarded = lane[scope]
        print(f"  {path.removeprefix('fennel_lfe_tb.dut.'):<22}{scope:<6}"
              + "".join(f"{writes[index]:>11}{forwarded[index]:>9}" for index in range(3))
              + f"{writes[3]:>11}{lane['overwritten'] if scope == 'run' else '':>8}")

with open(table, "w") as stream:
    stream.write("scope\tinstance\tcell\titem\tcount\n")
    for scope in SCOPES:
        stream.write(f"{scope}\t-\t-\twindows\t{windows[scope]}\n")
        stream.write(f"{scope}\t-\t-\tcycles\t{cycles[scope]}\n")
    stream.write(f"span\t-\t-\twindow_cycles\t{figures['window_cycles']}\n")
    for row in rows:
        stream.write("\t".join(map(str, row)) + "\n")
print(f"counts in {table}")
PYTHON
echo "PASS sram activity"
