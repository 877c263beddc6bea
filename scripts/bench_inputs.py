#!/usr/bin/env python3
"""The bench of a design file as the checks run it: its files with the bench top, the case folder, the core
period and the runs, and a copy of the bench top that holds a monitor's instance."""

import argparse
import json
import os
import re
import shlex
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Failure(Exception):
    pass


# Paths are given from the project root, as the checks run there.
def rooted(path):
    return os.path.join(ROOT, path)


def module_lines(path, module):
    """Line numbers of the module's header and of the endmodule that closes it."""
    with open(rooted(path)) as stream:
        lines = stream.read().split("\n")
    headers = [index for index, line in enumerate(lines) if re.match(rf"\s*module\s+{module}\b", line)]
    if len(headers) != 1:
        raise Failure(f"{path} defines module {module} {len(headers)} times, expected once")
    for index in range(headers[0] + 1, len(lines)):
        if re.match(r"\s*endmodule\b", lines[index]):
            return lines, headers[0], index
        if re.match(r"\s*module\b", lines[index]):
            break
    raise Failure(f"{path}: module {module} has no endmodule of its own")


class Bench:
    def __init__(self, design_file, bench_top=None, cases=None):
        self.design_file = design_file
        try:
            with open(rooted(design_file)) as stream:
                design = json.load(stream)
            self.rtl = list(design["files"])
            bench = design["bench"]
            self.top = bench["top"]
            self.files = list(bench["files"])
            self.runs = list(bench["plusargs"])
            self.period_ns = float(design["clocks"][0]["period_ns"])
            data = list(bench.get("data", []))
        except OSError as error:
            raise Failure(f"design file {design_file} not read: {error}")
        except (KeyError, IndexError, TypeError, ValueError) as error:
            raise Failure(f"design file {design_file} lacks {error}")

        for path in self.rtl + self.files:
            if not os.path.isfile(rooted(path)):
                raise Failure(f"{path}, listed in {design_file}, is missing")
        defining = [path for path in self.files if self.defines(path)]
        if len(defining) != 1:
            raise Failure(f"{len(defining)} bench files of {design_file} define module {self.top}, expected one")
        self.listed_top = defining[0]
        self.bench_top = bench_top or self.listed_top
        if not os.path.isfile(rooted(self.bench_top)):
            raise Failure(f"bench top {self.bench_top} is missing")
        if not self.defines(self.bench_top):
            raise Failure(f"bench top {self.bench_top} does not define module {self.top}")
        self.files[self.files.index(self.listed_top)] = self.bench_top
        # the monitors and includes come from the folder of the design file's own bench top
        self.folder = os.path.dirname(self.listed_top) or "."

        if cases is None:
            if len(data) != 1:
                raise Failure(f"{design_file} lists {len(data)} bench data folders, give the case folder")
            cases = data[0]
        if not os.path.isdir(rooted(cases)):
            raise Failure(f"case folder {cases} is missing")
        self.cases = cases

    def defines(self, path):
        with open(rooted(path), errors="replace") as stream:
            return re.search(rf"^\s*module\s+{self.top}\b", stream.read(), re.M) is not None

    def place(self, module, instance, copy):
        """Writes a copy of the bench top with MODULE INSTANCE () before the end of the top module, unless
        the top module already holds an instance of MODULE."""
        lines, header, end = module_lines(self.bench_top, self.top)
        held = [line for line in lines[header:end] if re.match(rf"\s*{module}\s+\w+\s*\(", line)]
        if not held:
            lines.insert(end, f"  {module} {instance} ();")
        placed = [line for line in lines[header:end + 1] if re.match(rf"\s*{module}\s+\w+\s*\(", line)]
        if len(placed) != 1:
            raise Failure(f"{self.bench_top}: {len(placed)} instances of {module} in {self.top}, expected one")
        with open(rooted(copy), "w") as stream:
            stream.write("\n".join(lines))
        self.files[self.files.index(self.bench_top)] = copy
        return "held" if held else "placed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.environ.get("DESIGN_FILE", "design.json"))
    parser.add_argument("--bench-top", default=os.environ.get("BENCH_TOP") or None)
    parser.add_argument("--cases", default=os.environ.get("CASE_DIR") or None)
    parser.add_argument("--place", nargs=3, metavar=("MODULE", "INSTANCE", "COPY"),
                        help="write a copy of the bench top that holds the instance, and list it as the bench top")
    args = parser.parse_args()

    try:
        bench = Bench(args.design, args.bench_top, args.cases)
        placement = bench.place(*args.place) if args.place else ""
    except (Failure, OSError) as error:
        print(error)
        return 1

    # shell assignments, for eval
    values = {"design_file": bench.design_file, "bench_top": bench.bench_top, "bench_folder": bench.folder,
              "cases": bench.cases, "period_ns": f"{bench.period_ns:g}", "placement": placement}
    for name, value in values.items():
        print(f"{name}={shlex.quote(value)}")
    for name, items in (("rtl", bench.rtl), ("bench", bench.files), ("runs", bench.runs)):
        print(f"{name}=(" + " ".join(shlex.quote(item) for item in items) + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
