#!/usr/bin/env python3
"""Idle and quarter-load standard-cell power of a netlist against its full-load power, from gate-level runs."""

import argparse
import collections
import concurrent.futures
import fnmatch
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_inputs
import check_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ("workload", "idle", "quarter")
LIMITS_PCT = {"idle": 15.0, "quarter": 40.0}
# The quarter run picks two windows of its case by default. Power asks it for every window, as the workload
# run covers its whole case, with a watchdog long enough for that.
RUN_PLUSARGS = {"quarter": ["+windows=0", "+watchdog_us=10000"]}
SCOPE = "dut"
MIN_ANNOTATED = 0.95

# The ratios are judged at the slow corner, where leakage is about ten times that at TT. The hand-off power
# and the energy bound stay at the typical corner.
CORNERS = {"SS": "0.63 V, 100 C", "TT": "0.7 V, 25 C"}
RATIO_CORNER = "SS"
HANDOFF_CORNER = "TT"
LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MODEL_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE")

KIT_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>SL|L|R|SRAM)$")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit's sequential models rest on tables and timing-check wires that Verilator does not run, which is
# why the kit ships dff.v beside them. The scan flops and lockup latches below follow its lead.
SEQUENTIAL_MODELS = """
module SDFHx{size}_ASAP7_75t_{flavour} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""
LATCH_MODELS = """
module DHLx{size}_ASAP7_75t_{flavour} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @* if (CLK) Q = D;
endmodule
module DLLx{size}_ASAP7_75t_{flavour} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @* if (!CLK) Q = D;
endmodule
"""

# The harness opens the activity file at the window's start and closes it at its end, while the bench runs on
# to its own verdict. Verilator counts from time 0 as if every bit were low before the file opened, so the
# window's length and low times are set afresh afterwards. A bit that is high at the opening keeps one extra
# toggle, which is left in because a window spans tens of thousands of cycles.
HARNESS = r"""
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vfennel_lfe_tb.h"

static const char* argument(int count, char** words, const char* prefix) {
    for (int index = 1; index < count; index++) {
        if (std::strncmp(words[index], prefix, std::strlen(prefix)) == 0) return words[index] + std::strlen(prefix);
    }
    return nullptr;
}

int main(int count, char** words) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(count, words);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vfennel_lfe_tb>(context.get(), "");
    const char* file = argument(count, words, "+saif=");
    const char* from_text = argument(count, words, "+saif_from_ps=");
    const char* to_text = argument(count, words, "+saif_to_ps=");
    uint64_t from = from_text ? std::strtoull(from_text, nullptr, 10) : 0;
    uint64_t to = to_text ? std::strtoull(to_text, nullptr, 10) : 0;
    std::unique_ptr<VerilatedSaifC> saif;
    bool written = false;
    uint64_t opened = 0;
    uint64_t last = 0;
    while (!context->gotFinish()) {
        uint64_t now = context->time();
        if (file && !saif && !written && now >= from) {
            saif = std::make_unique<VerilatedSaifC>();
            bench->trace(saif.get(), 99);
            saif->open(file);
            opened = now;
        }
        bench->eval();
        if (saif) {
            saif->dump(now);
            last = now;
            if (now >= to) {
                saif->close();
                saif.reset();
                written = true;
                std::printf("SAIF_WINDOW %lu %lu\n", (unsigned long)opened, (unsigned long)last);
                std::fflush(stdout);
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (saif) {
        saif->close();
        std::printf("SAIF_WINDOW_CUT %lu %lu\n", (unsigned long)opened, (unsigned long)last);
    }
    bench->final();
    return 0;
}
"""


class Failure(Exception):
    pass


def need(path, what):
    if not path or not os.path.exists(path):
        raise Failure(f"{what} is missing: {path}")
    return path


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as stream:
        try:
            done = subprocess.run([str(word) for word in command], cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"time-out after {timeout} s: {' '.join(map(str, command[:3]))}, see {log}")
        except OSError as error:
            raise Failure(f"cannot run {command[0]}: {error}")
    with open(log, errors="replace") as stream:
        text = stream.read()
    return done.returncode, text


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M)}


def bench_verdict(status, text, what):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0 or "BENCH FAIL" in text or not lines or lines[-1].strip() != "BENCH PASS":
        failing = [line for line in lines if "BENCH FAIL" in line or "%Error" in line][:3]
        raise Failure(f"{what} did not pass: {'; '.join(failing) or (lines[-1] if lines else 'no output')}")


# inputs

def design_files(design_file, bench_top, cases):
    design = json.load(open(need(os.path.join(ROOT, design_file), "design file")))
    try:
        bench = bench_inputs.Bench(design_file, bench_top, cases)
    except bench_inputs.Failure as error:
        raise Failure(str(error))
    if bench.top != "fennel_lfe_tb":
        raise Failure(f"the harness is built for fennel_lfe_tb, {design_file} names {bench.top}")
    models = sorted(glob.glob(os.path.join(ROOT, "tests/models/*.sv")))
    for macro in design["macros"]:
        need(os.path.join(ROOT, f"tests/models/{macro}.sv"), f"model of {macro}")
    need(os.path.join(ROOT, "tests/models/ICGx1_ASAP7_75t_L.sv"), "clock gate model")
    return design, bench, models


def liberty_files(platform, macros, corner):
    folder = os.path.join(platform, "lib/NLDM")
    files = []
    for family in LIBERTY_FAMILIES:
        for threshold in THRESHOLDS.values():
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_*.lib*")))
            if len(found) != 1:
                raise Failure(f"expected one {family} {threshold} {corner} library in {folder}, found {len(found)}")
            files += found
    files += [need(os.path.join(folder, f"{macro}.lib"), f"Liberty of {macro}") for macro in macros]
    return files


def write_cell_models(platform, folder):
    stdcell = os.path.join(platform, "verilog/stdcell")
    sources = {}
    for family in MODEL_FAMILIES:
        found = glob.glob(os.path.join(stdcell, f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if len(found) != 1:
            raise Failure(f"expected one {family} cell model in {stdcell}, found {len(found)}")
        sources[family] = found[0]
    sources["dff"] = need(os.path.join(stdcell, "dff.v"), "flop model")
    sources["empty"] = need(os.path.join(stdcell, "empty.v"), "physical cell model")
    os.makedirs(folder, exist_ok=True)
    written = []
    for flavour in THRESHOLDS:
        for name, source in sources.items():
            with open(source) as stream:
                text = stream.read()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            path = os.path.join(folder, f"{name}_{flavour}.v")
            with open(path, "w") as stream:
                stream.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(path)
        path = os.path.join(folder, f"sequential_{flavour}.v")
        with open(path, "w") as stream:
            for size in (1, 2, 3, 4):
                stream.write(SEQUENTIAL_MODELS.format(size=size, flavour=flavour))
            for size in (1, 2, 3):
                stream.write(LATCH_MODELS.format(size=size, flavour=flavour))
        written.append(path)
    return written


# simulation

VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", "fennel_lfe_tb", "--output-groups", "4", "--output-split-cfuncs", "1000"]
RUN_FLAGS = ["+verilator+rand+reset+2", "+verilator+seed+1"]
MAKE_FLAGS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1"]


def build_rtl(out, bench, models, jobs, timeout):
    folder = os.path.join(out, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    status, _ = run(["verilator", "--binary", "-j", jobs, *VERILATOR_FLAGS, f"-I{bench.folder}", "--Mdir",
                     os.path.join(folder, "obj"), "-o", "bench", "-MAKEFLAGS", " ".join(MAKE_FLAGS), *models,
                     *bench.rtl, *bench.files],
                    os.path.join(folder, "build.log"), timeout)
    program = os.path.join(folder, "obj", "bench")
    if status != 0 or not os.path.exists(program):
        raise Failure(f"the RTL bench does not build, see {folder}/build.log")
    return program


def build_gates(out, netlist, bench, cells, models, jobs, timeout):
    folder = os.path.join(out, "gates")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    harness = os.path.join(folder, "harness.cpp")
    with open(harness, "w") as stream:
        stream.write(HARNESS)
    status, _ = run(["verilator", "--cc", "--exe", "--build", "-j", jobs, *VERILATOR_FLAGS, f"-I{bench.folder}",
                     "--trace-saif", "--trace-underscore", "--trace-depth", "2", "--Mdir", os.path.join(folder, "obj"),
                     "-o", "bench", "-MAKEFLAGS", " ".join(MAKE_FLAGS), netlist, *cells, *models, *bench.files,
                     harness],
                    os.path.join(folder, "build.log"), timeout)
    program = os.path.join(folder, "obj", "bench")
    if status != 0 or not os.path.exists(program):
        raise Failure(f"the gate-level bench does not build, see {folder}/build.log")
    return program


def rtl_run(program, out, test, extra, period_ns, timeout):
    log = os.path.join(out, "rtl", f"{test}.log")
    status, text = run([program, f"+test={test}", *extra, *RUN_FLAGS, f"+period_ns={period_ns:g}"], log, timeout)
    bench_verdict(status, text, f"the RTL run {test}")
    found = figures(text)
    start, end = f"{test}_start_ns", f"{test}_end_ns"
    if start not in found or end not in found or found[end] <= found[start]:
        raise Failure(f"the RTL run {test} gives no window ({start}, {end}), see {log}")
    return found[start], found[end], found


def gate_run(program, out, test, extra, window, reference, period_ns, timeout):
    start, end = window
    saif = os.path.join(out, "gates", f"{test}.saif")
    log = os.path.join(out, "gates", f"{test}.log")
    status, text = run([program, f"+test={test}", *extra, *RUN_FLAGS, f"+period_ns={period_ns:g}",
                        f"+saif={saif}", f"+saif_from_ps={start * 1000}", f"+saif_to_ps={end * 1000}"], log, timeout)
    bench_verdict(status, text, f"the gate-level run {test}")
    found = figures(text)
    for name in (f"{test}_start_ns", f"{test}_end_ns"):
        if found.get(name) != reference.get(name):
            raise Failure(f"the gate-level run {test} gives {name} {found.get(name)}, the RTL {reference.get(name)}")
    opened = re.search(r"^SAIF_WINDOW (\d+) (\d+)$", text, re.M)
    if not opened:
        raise Failure(f"the gate-level run {test} ended before its window did, see {log}")
    return saif, int(opened.group(1)), int(opened.group(2))


# activity

SAIF_RECORD = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def saif_name(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def escaped(name):
    return re.sub(r"([()\s\\])", r"\\\1", name)


def bit_name(name, index):
    return f"{escaped(name)}\\[{index}\\]"


# The timer's SAIF reader takes no '/' inside an instance name, and synthesis names every cell of a unit
# u_unit/name. The timer therefore reads copies of the netlist and the parasitics with '.' in its place.
def timer_name(name):
    return name.replace("/", ".")


def write_timer_netlist(netlist, source, target):
    if len(netlist.modules) != 1:
        raise Failure(f"{source} holds {len(netlist.modules)} modules, power needs a flat netlist")
    cells = {timer_name(path) for path, _, _ in netlist.cells}
    nets = {timer_name(name) for name in netlist.net_names}
    if len(cells) != len(netlist.cells) or len(nets) != len(set(netlist.net_names)):
        raise Failure(f"renaming '/' to '.' makes two names of {source} equal")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(re.sub(r"\\\S+", lambda match: timer_name(match.group()), line))


def write_timer_spef(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for line in reader:
            digest.update(line)
            writer.write(line.replace(b"\\/", b"."))
    return digest.hexdigest()


# The flow may write a new netlist while this runs, so every step reads one copy.
def snapshot(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


def rewrite_saif(netlist, source, target, opened, closed):
    """A SAIF of the window with every cell pin, from the design-level nets of Verilator's file."""
    activity = {}
    timescale = None
    depth = []
    with open(source) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                timescale = text
            elif text.startswith("(INSTANCE"):
                depth.append(text.split()[1])
            elif text == "(NET":
                depth.append(None)
            elif text == ")" and depth:
                depth.pop()
            else:
                record = SAIF_RECORD.match(line)
                if record and [scope for scope in depth if scope] == ["fennel_lfe_tb", SCOPE]:
                    number = netlist.numbers.get(saif_name(record.group(1)))
                    if number is not None:
                        activity.setdefault(netlist.find(number), (int(record.group(3)), int(record.group(4))))
    if timescale is None:
        raise Failure(f"{source} has no TIMESCALE")
    duration = closed - opened
    if duration <= 0:
        raise Failure(f"empty window in {source}")

    missing = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "power_ratio")',
             "(DIVIDER / )", timescale, f"(DURATION {duration})", "(INSTANCE fennel_lfe_tb", f" (INSTANCE {SCOPE}"]

    def record(name, number):
        root = netlist.find(number)
        if netlist.constant(number):
            return None
        if root not in activity:
            missing.add(root)
            return None
        high, toggles = activity[root]
        if high > duration:
            raise Failure(f"net {netlist.name(number)} is high longer than the window")
        return f"({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    lines.append("  (NET")
    for port, (_, numbers) in netlist.ports.items():
        for index, number in enumerate(numbers):
            name = escaped(port) if len(numbers) == 1 else bit_name(port, netlist_index(netlist, port, index))
            entry = record(name, number)
            if entry:
                lines.append("   " + entry)
    lines.append("  )")
    for path, cell, pins in netlist.cells:
        entries = []
        for pin, numbers in pins.items():
            for index, number in enumerate(numbers):
                name = escaped(pin) if len(numbers) == 1 else bit_name(pin, len(numbers) - 1 - index)
                entry = record(name, number)
                if entry:
                    entries.append("     " + entry)
        if entries:
            lines += [f"  (INSTANCE {escaped(timer_name(path))}", "    (NET", *entries, "    )", "  )"]
    lines += [" )", ")", ")"]
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    driven = {netlist.find(number) for _, _, pins in netlist.cells for numbers in pins.values() for number in numbers
              if not netlist.constant(number)}
    return len(driven), len(missing & driven), activity, duration


def netlist_index(netlist, port, position):
    module = netlist.modules[netlist.top]
    return check_netlist.Netlist.indices(module, port)[position]


# clock network

def base_of(cell):
    match = KIT_CELL.match(cell)
    return match.group("base") if match else None


class ClockNetwork:
    """The tree of one clock port through buffers, inverters and clock gates, down to the registers."""

    def __init__(self, netlist, port, period):
        if port not in netlist.ports or len(netlist.ports[port][1]) != 1:
            raise Failure(f"no clock port {port} in {netlist.path}")
        self.port = port
        self.period = period
        loads = collections.defaultdict(list)
        for index, (_, _, pins) in enumerate(netlist.cells):
            for pin, numbers in pins.items():
                for number in numbers:
                    loads[netlist.find(number)].append((index, pin))
        self.root = netlist.find(netlist.ports[port][1][0])
        self.gate_of = {self.root: None}
        self.buffers = {}
        self.gates = {}
        self.registers = collections.Counter()
        frontier = [self.root]
        while frontier:
            net = frontier.pop()
            for index, pin in loads[net]:
                _, cell, pins = netlist.cells[index]
                base = base_of(cell) or ""
                if CLOCK_BUFFER.match(base) and pin == "A" and len(pins.get("Y", [])) == 1:
                    output, gate = netlist.find(pins["Y"][0]), self.gate_of[net]
                    self.buffers[index] = gate
                elif CLOCK_GATE.match(base) and pin == "CLK" and len(pins.get("GCLK", [])) == 1:
                    output, gate = netlist.find(pins["GCLK"][0]), index
                    self.gates[index] = output
                else:
                    if REGISTER.match(base) and pin == "CLK":
                        self.registers[net] += 1
                    continue
                if output not in self.gate_of:
                    self.gate_of[output] = gate
                    frontier.append(output)
        self.tree = [net for net, gate in self.gate_of.items() if gate is None]
        if not self.registers:
            raise Failure(f"the clock {port} reaches no register in {netlist.path}")

    def check(self, netlist, test, activity, duration):
        expected = 2.0 * duration / self.period
        for net in self.tree:
            toggles = activity.get(net, (0, 0))[1]
            if abs(toggles - expected) > 0.01 * expected + 2:
                raise Failure(f"in the run {test} the clock tree net {netlist.name(net)} toggles {toggles} times, "
                              f"{expected:.0f} expected")
        edges = sum(count * activity.get(net, (0, 0))[1] for net, count in self.registers.items())
        open_gates = sum(1 for output in self.gates.values() if activity.get(output, (0, 0))[1] > 0)
        registers = sum(self.registers.values())
        ungated = sum(count for net, count in self.registers.items() if self.gate_of[net] is None)
        return (f"{self.port} {test}: {len(self.tree)} tree nets at the full rate, {open_gates} of {len(self.gates)} "
                f"clock gates opened, {ungated} of {registers} registers ungated, register clock edges at "
                f"{100.0 * edges / (registers * expected):.1f}% of the full rate")


# power

POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
INSTANCE_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
MAX_UNANNOTATED_DRIVERS = 0.01
CLASSES = ("clock tree", "clock gates", "gated clock buffers", "registers", "logic")


class Power:
    def __init__(self, rows, default, share, instances):
        self.rows = rows
        self.default = default
        self.share = share
        self.instances = instances
        self.standard = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]


def group_rows(text, what, log):
    rows = {match.group(1): [float(value) for value in match.groups()[1:]] for match in POWER_ROW.finditer(text)}
    if len(rows) != 6:
        raise Failure(f"the {what} power groups are not read, see {log}")
    return rows


def power(out, corner, test, netlist, saif, spef, liberty, nets, period_ps, timeout):
    log = os.path.join(out, f"power_{corner}_{test}.log")
    instances_path = os.path.join(out, f"power_{corner}_{test}_instances.rpt")
    for stale in (log, instances_path, instances_path + ".unannotated"):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, POWER_LIBERTY=" ".join(liberty), POWER_NETLIST=netlist, POWER_TOP="fennel_lfe",
                       POWER_SDC=os.path.join(ROOT, "constraints/func.sdc"), POWER_SPEF=spef or "",
                       CORE_PERIOD_PS=f"{period_ps:g}", POWER_SAIF=saif, POWER_SCOPE=f"fennel_lfe_tb/{SCOPE}",
                       POWER_INSTANCES=instances_path,
                       POWER_DEFAULT="1" if test == "workload" else "")
    with open(log, "w") as stream:
        try:
            done = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts/power_report.tcl")],
                                  cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"power of {test} timed out, see {log}")
        except OSError as error:
            raise Failure(f"cannot run sta: {error}")
    text = open(log, errors="replace").read()
    if done.returncode != 0 or re.search(r"^Error", text, re.M) or not re.search(r"^section end$", text, re.M):
        raise Failure(f"power of {test} failed, see {log}")

    if spef:
        unannotated = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.M)
        partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", text, re.M)
        split = re.search(r"^unannotated drivers: (\d+) drive no net, (\d+) drive one$", text, re.M)
        if not unannotated or not partial or not split:
            raise Failure(f"no parasitic annotation report for {test}, see {log}")
        if int(split.group(1)) + int(split.group(2)) != int(unannotated.group(1)):
            raise Failure(f"the unannotated drivers of {test} are not all sorted, see {log}")
        if int(partial.group(1)) > 0 or int(split.group(2)) > MAX_UNANNOTATED_DRIVERS * nets:
            raise Failure(f"the parasitics leave {split.group(2)} drivers of a net unannotated and "
                          f"{partial.group(1)} in part, see {log}")

    simulated = text.split("\nsection simulated\n", 1)
    if len(simulated) != 2:
        raise Failure(f"power report of {test} not read, see {log}")
    default = None
    if "\nsection default\n" in simulated[0]:
        default = group_rows(simulated[0].split("\nsection default\n", 1)[1], "default", log)
    rows = group_rows(simulated[1], "simulated", log)
    # the timer leaves out the saif line when it annotated nothing
    annotated = re.search(r"^saif\s+(\d+)\s*$", simulated[1], re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", simulated[1], re.M)
    if not unannotated:
        raise Failure(f"activity annotation of {test} not read, see {log}")
    count = int(annotated.group(1)) if annotated else 0
    share = count / max(1, count + int(unannotated.group(1)))
    if share < MIN_ANNOTATED:
        raise Failure(f"only {100 * share:.1f}% of the pins of {test} have simulated activity, see {log}")

    instances = {}
    with open(need(instances_path, "instance power report")) as stream:
        for line in stream:
            match = INSTANCE_ROW.match(line)
            if not match:
                continue
            try:
                values = [float(value) for value in match.groups()[:4]]
            except ValueError:
                continue
            instances[match.group(5).replace("\\", "")] = values
    return Power(rows, default, share, instances)


def cell_class(index, cell, clocks, macros):
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
        return "macros"
    base = base_of(cell)
    if base is None:
        raise Failure(f"{cell} is neither a kit cell nor a listed macro")
    if PHYSICAL.match(base):
        return None
    if CLOCK_GATE.match(base):
        return "clock gates"
    for clock in clocks:
        if index in clock.buffers:
            return "clock tree" if clock.buffers[index] is None else "gated clock buffers"
    if REGISTER.match(base):
        return "registers"
    return "logic"


def unit_of(path):
    if path.startswith("spare_"):
        return "spares"
    return path.split("/")[0] if "/" in path else "top"


def breakdown(netlist, clocks, macros, results):
    """Power of every run by class of cell and by unit, checked against the groups of the timer."""
    classes = {test: collections.Counter() for test in results}
    units = {test: collections.Counter() for test in results}
    for index, (path, cell, _) in enumerate(netlist.cells):
        kind = cell_class(index, cell, clocks, macros)
        if kind is None:
            continue
        name = timer_name(path)
        for test, result in results.items():
            if name not in result.instances:
                raise Failure(f"no power of {path} in the run {test}")
            value = result.instances[name][3]
            classes[test][kind] += value
            if kind != "macros":
                units[test][unit_of(path)] += value
    for test, result in results.items():
        standard = sum(classes[test][kind] for kind in CLASSES)
        for what, total, group in (("standard cells", standard, result.standard),
                                   ("macros", classes[test]["macros"], result.rows["Macro"][3])):
            if abs(total - group) > 0.005 * max(abs(group), 1e-9):
                raise Failure(f"the instances of {test} add up to {1e3 * total:.4f} mW of {what}, "
                              f"the timer's groups to {1e3 * group:.4f} mW")
    return classes, units


def table(title, rows, results, full):
    lines = [f"{title:<24}" + "".join(f"{test:>12}" for test in results) + "".join(
        f"{test + ' %':>12}" for test in results if test != "workload")]
    for name, values in rows:
        line = f"  {name:<22}" + "".join(f"{1e3 * values[test]:>12.4f}" for test in results)
        for test in results:
            if test != "workload":
                line += f"{100 * values[test] / full:>12.2f}" if full > 0 else f"{'-':>12}"
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--spef")
    parser.add_argument("--design", default=os.environ.get("DESIGN_FILE", "design.json"),
                        help="design file of the grade, for its clock periods, RTL and bench (default: $DESIGN_FILE, "
                        "else design.json)")
    parser.add_argument("--bench-top", default=os.environ.get("BENCH_TOP") or None,
                        help="file that defines the bench's top module (default: $BENCH_TOP, else the design file's)")
    parser.add_argument("--cases", default=os.environ.get("CASE_DIR") or None,
                        help="case folder of the bench (default: $CASE_DIR, else the design file's bench data)")
    parser.add_argument("--max-energy-nj", type=float,
                        help="bound on the standard-cell energy over the workload's window")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for each build and run")
    parser.add_argument("--plusargs", action="append", default=[], metavar="RUN=ARGS",
                        help="more plusargs for one run of the bench, in RTL and gates alike")
    args = parser.parse_args()

    # the bench takes the first of two equal plusargs, so those given here come before the defaults
    extra = {test: [] for test in RUNS}
    for entry in args.plusargs:
        test, _, words = entry.partition("=")
        if test not in extra or not words:
            parser.error(f"--plusargs {entry}: expected one of {', '.join(RUNS)}, then =ARGS")
        extra[test] += words.split()
    for test, words in RUN_PLUSARGS.items():
        extra[test] += words

    try:
        netlist_path = os.path.abspath(need(args.netlist, "netlist"))
        spef = os.path.abspath(need(args.spef, "SPEF")) if args.spef is not None else None
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        platform = need(os.path.join(flow_home, "platforms/asap7"), "ASAP7 platform")
        for tool in ("verilator", "sta"):
            if not shutil.which(tool):
                raise Failure(f"{tool} is not installed")
        need(os.path.join(ROOT, "constraints/func.sdc"), "functional constraints")
        design, bench, models = design_files(args.design, args.bench_top, args.cases)
        for test in RUNS:
            extra[test].append(f"+cases={bench.cases}")
        periods_ps = {clock["port"]: round(1000 * clock["period_ns"], 3) for clock in design["clocks"]}
        if set(periods_ps) != {"clk", "ring_clk"}:
            raise Failure(f"{args.design} gives clocks {', '.join(periods_ps)}, not clk and ring_clk")
        period_ns = periods_ps["clk"] / 1000
        print(f"design file {args.design}: clk {periods_ps['clk']:g} ps, ring_clk {periods_ps['ring_clk']:g} ps")
        print(f"bench top {bench.bench_top}, cases {bench.cases}")
        macros = list(design["macros"])
        liberty = {corner: liberty_files(platform, macros, corner) for corner in CORNERS}
        os.makedirs(args.out, exist_ok=True)
        netlist_copy = os.path.join(args.out, "netlist.v")
        netlist_digest = snapshot(netlist_path, netlist_copy)
        netlist = check_netlist.read(netlist_copy, "fennel_lfe")
        clocks = [ClockNetwork(netlist, port, period) for port, period in periods_ps.items()]
        cells = write_cell_models(platform, os.path.join(args.out, "cells"))
        timer_netlist = os.path.join(args.out, "timer_netlist.v")
        write_timer_netlist(netlist, netlist_copy, timer_netlist)
        timer_spef = None
        spef_digest = None
        if spef:
            timer_spef = os.path.join(args.out, "timer_parasitics.spef")
            spef_digest = write_timer_spef(spef, timer_spef)
        print(f"netlist {netlist_path}: {len(netlist.cells)} cells, sha256 {netlist_digest}")
        print(f"parasitics {spef}: sha256 {spef_digest}" if spef else "parasitics: none, pin loads only")
        for corner, conditions in CORNERS.items():
            print(f"corner {corner} ({conditions}): " + ", ".join(os.path.basename(path) for path in liberty[corner]))
        for test in RUNS:
            print(f"plusargs {test}: {' '.join(extra[test]) or 'none'}")

        # reference windows from the RTL, then the gate-level runs with their activity
        jobs = max(1, args.jobs)
        program = build_rtl(args.out, bench, models, jobs, args.timeout)
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(jobs, len(RUNS))) as pool:
            windows = dict(zip(RUNS, pool.map(
                lambda test: rtl_run(program, args.out, test, extra[test], period_ns, args.timeout), RUNS)))
        for test in RUNS:
            print(f"window {test}: {windows[test][0]} to {windows[test][1]} ns")

        program = build_gates(args.out, netlist_copy, bench, cells, models, jobs, args.timeout)
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(jobs, len(RUNS))) as pool:
            traces = dict(zip(RUNS, pool.map(
                lambda test: gate_run(program, args.out, test, extra[test], windows[test][:2], windows[test][2],
                                      period_ns, args.timeout), RUNS)))

        activity = {}
        net_count = 0
        for test in RUNS:
            source, opened, closed = traces[test]
            target = os.path.join(args.out, f"{test}.saif")
            nets, missing, toggles, duration = rewrite_saif(netlist, source, target, opened, closed)
            print(f"activity {test}: {closed - opened} ps, {nets - missing} of {nets} nets")
            if missing > 0.01 * nets:
                raise Failure(f"{missing} nets have no activity in the run {test}")
            for clock in clocks:
                print(clock.check(netlist, test, toggles, duration))
            activity[test] = target
            net_count = nets

        results = {}
        classes = {}
        units = {}
        for corner in CORNERS:
            with concurrent.futures.ThreadPoolExecutor(max_workers=min(jobs, len(RUNS))) as pool:
                results[corner] = dict(zip(RUNS, pool.map(
                    lambda test: power(args.out, corner, test, timer_netlist, activity[test], timer_spef,
                                       liberty[corner], net_count, periods_ps["clk"], args.timeout), RUNS)))
            classes[corner], units[corner] = breakdown(netlist, clocks, macros, results[corner])
    except (Failure, check_netlist.NetlistError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"power_ratio: {error}")
        print("FAIL power ratios: not measured")
        return 1

    # figures at each corner
    for corner, conditions in CORNERS.items():
        print(f"corner {corner} ({conditions})")
        for test in RUNS:
            result = results[corner][test]
            rows = {group: 1e3 * values[3] for group, values in result.rows.items()}
            leakage = 1e3 * (result.rows["Total"][2] - result.rows["Macro"][2])
            print(f"power {corner} {test}: standard cells {1e3 * result.standard:.4f} mW "
                  f"(sequential {rows['Sequential']:.4f}, combinational {rows['Combinational']:.4f}, "
                  f"clock {rows['Clock']:.4f}, leakage {leakage:.4f}), macros {rows['Macro']:.4f} mW not counted, "
                  f"{100 * result.share:.1f}% of pins annotated")
            print(f"FIGURE {test}_{corner.lower()}_uw {1e6 * result.standard:.0f}")
            print(f"FIGURE {test}_{corner.lower()}_leakage_uw {1e3 * leakage:.0f}")
        full = results[corner]["workload"].standard
        default = results[corner]["workload"].default
        if default:
            vectorless = default["Total"][3] - default["Macro"][3] - default["Pad"][3]
            print(f"full load at {corner} from the timer's default activity: standard cells {1e3 * vectorless:.4f} mW"
                  + (f", simulated {100 * full / vectorless:.1f}% of it" if vectorless > 0 else ""))
        class_rows = [(kind, {test: classes[corner][test][kind] for test in RUNS}) for kind in CLASSES]
        class_rows.append(("standard cells", {test: results[corner][test].standard for test in RUNS}))
        for line in table(f"breakdown {corner} (mW)", class_rows, RUNS, full):
            print(line)
        print(f"  {'macros, not counted':<22}"
              + "".join(f"{1e3 * classes[corner][test]['macros']:>12.4f}" for test in RUNS))
        ranked = sorted(units[corner]["workload"], key=lambda unit: -units[corner]["workload"][unit])
        unit_rows = [(unit, {test: units[corner][test][unit] for test in RUNS}) for unit in ranked]
        for line in table(f"units {corner} (mW)", unit_rows, RUNS, full):
            print(line)

    # the spare groups' own cells; the tree buffers that reach their flops stay with the clock tree
    for test in RUNS:
        spare = units[HANDOFF_CORNER][test]["spares"]
        print(f"FIGURE spares_{test}_mw {1e3 * spare:.4f}")
        print(f"FIGURE spares_{test}_share_pct {100 * spare / results[HANDOFF_CORNER][test].standard:.3f}")

    verdict = 0
    for corner in CORNERS:
        if results[corner]["workload"].standard <= 0:
            print(f"FAIL power ratios: no full-load power at {corner}")
            verdict = 1
    if verdict:
        return verdict

    # energy over the workload's window, at the hand-off corner
    span_ns = windows["workload"][1] - windows["workload"][0]
    energy_nj = results[HANDOFF_CORNER]["workload"].standard * span_ns
    print(f"FIGURE workload_span_ns {span_ns}")
    print(f"FIGURE workload_energy_nj {energy_nj:.1f}")
    if args.max_energy_nj is not None:
        if energy_nj <= args.max_energy_nj:
            print(f"PASS workload energy {energy_nj:.1f} nJ within {args.max_energy_nj:g} nJ at {HANDOFF_CORNER}")
        else:
            print(f"FAIL workload energy {energy_nj:.1f} nJ above {args.max_energy_nj:g} nJ at {HANDOFF_CORNER}")
            verdict = 1

    # ratios, judged at the slow corner and given at the typical one
    for test, limit in LIMITS_PCT.items():
        ratio = 100.0 * results[HANDOFF_CORNER][test].standard / results[HANDOFF_CORNER]["workload"].standard
        print(f"FIGURE {test}_power_ratio_{HANDOFF_CORNER.lower()}_pct {ratio:.2f}")
        ratio = 100.0 * results[RATIO_CORNER][test].standard / results[RATIO_CORNER]["workload"].standard
        print(f"FIGURE {test}_power_ratio_pct {ratio:.2f}")
        if ratio <= limit:
            print(f"PASS {test} power ratio {ratio:.2f}% within {limit:g}% at {RATIO_CORNER}")
        else:
            print(f"FAIL {test} power ratio {ratio:.2f}% above {limit:g}% at {RATIO_CORNER}")
            verdict = 1
    return verdict


if __name__ == "__main__":
    sys.exit(main())
