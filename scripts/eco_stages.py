#!/usr/bin/env python3
"""Copy of release 1.4's synthesis stages with the edge-seen change of release 1.5 added, as hints for the
pre-route proof of the metal-only ECO.

The equivalence step proves the mapped netlist (release 1.4's final netlist with the patch on spare cells)
against the patched RTL. It takes a synthesis's stages as hints; nothing in them is believed. The patched
RTL's own synthesis builds the products anew, unlike release 1.4's layout, and release 1.4's stages lack the
change. This copy adds the change to every stage of release 1.4, in each stage's own terms: the two new
registers of the RTL patch (eco/edge_seen_rtl.patch), named as the patched RTL's synthesis names them, and
bit 2 of the STATUS read ORed into the next value of core_rdata_q[2] (release 1.4 reads 0 there). The ladder
gets the new registers' rows from the patched RTL's synthesis.

usage: eco_stages.py STAGES PATCHED_STAGES COPY
"""

import os
import re
import shutil
import sys

# registers that the change reads, and the two that it adds, by their names in the RTL
READ = ["u_res_out/out_valid_q", "u_res_out/status_q", "u_res_out/skid_valid_q", "u_res_out/beat_q",
        "u_core_rst_sync/q", "u_cfg_regs/addr_q", "u_cfg_regs/state_q", "u_cfg_regs/write_q",
        "u_cfg_regs/wdata_q", "u_cfg_regs/core_rdata_q"]
NEW = ["u_res_out/edge_offered_q", "u_cfg_regs/edge_seen_q"]
TARGET = ("u_cfg_regs/core_rdata_q", 2)


def names_in_read(path, registers):
    """The stages' own register nets (q$...), from the first stage's assignments of the named nets."""
    text = open(path).read()
    found = {}
    for register in registers:
        match = re.search(r"^\s*assign\s+" + re.escape("\\" + register) + r"\s+=\s*(q\$[0-9a-f]+)\s*;", text, re.M)
        if not match:
            sys.exit(f"eco stages: {path} does not name {register}")
        found[register] = match.group(1)
    return found


class Stage:
    """Register values of one stage: q$ nets where the stage has them, else the RTL's escaped names."""

    def __init__(self, text, hashes):
        self.text = text
        self.hashed = all(re.search(r"^\s*wire\s+(\[[^\]]*\]\s+)?" + re.escape(hashes[r]) + r"\s*;", text, re.M)
                          for r in READ)
        self.hashes = hashes
        self.widths = {}

    def net(self, register):
        return self.hashes[register] if self.hashed else f"\\{register} "

    def is_word(self, register):
        """Whether the stage declares the register's net with a range; each declaration is looked up once."""
        if register not in self.widths:
            net = self.net(register).strip()
            width = re.search(r"^\s*wire\s+(\[[^\]]*\]\s+)?" + re.escape(net) + r"\s*;", self.text, re.M)
            if not width:
                sys.exit(f"eco stages: no wire {net}")
            self.widths[register] = bool(width.group(1))
        return self.widths[register]

    def bit(self, register, index=None):
        net = self.net(register)
        if index is None:
            if self.is_word(register):
                sys.exit(f"eco stages: {register} is a word")
            return net
        if not self.is_word(register):
            sys.exit(f"eco stages: {register} has no bit {index}")
        return f"{net}[{index}]"


def fragment(stage, new_nets):
    v = stage.bit
    ov, s7, sv = v("u_res_out/out_valid_q"), v("u_res_out/status_q", 7), v("u_res_out/skid_valid_q")
    b = [v("u_res_out/beat_q", i) for i in range(3)]
    rst = v("u_core_rst_sync/q")
    addr = [v("u_cfg_regs/addr_q", i) for i in range(16)]
    state = [v("u_cfg_regs/state_q", i) for i in range(3)]
    write, wd2 = v("u_cfg_regs/write_q"), v("u_cfg_regs/wdata_q", 2)
    offered, seen = new_nets
    declarations = [f"  wire eco_{name};" for name in ("beat_one", "beat_two", "beat", "mark", "offered_next", "taken",
                                                        "status", "exec", "clear", "kept", "seen_next", "read")]
    # STATUS is 16'h0001 and EXEC 3'd2 in release 1.4's RTL; one operator to a chain, as the stages write it
    statements = [
        "  // release 1.5's edge-seen change, added for the pre-route proof",
        f"  assign eco_beat_one = ~{b[2]}&~{b[1]}&{b[0]};",
        f"  assign eco_beat_two = ~{b[2]}&{b[1]}&~{b[0]};",
        f"  assign eco_beat = ({sv}&eco_beat_two)|(~{sv}&eco_beat_one);",
        f"  assign eco_mark = {ov}&{s7}&eco_beat;",
        f"  assign eco_offered_next = {rst}&eco_mark;",
        f"  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) eco_offered_reg (.CLK(clk),.D(eco_offered_next),.Q({offered}));",
        f"  assign eco_taken = {offered}&~eco_mark;",
        "  assign eco_status = " + "&".join([f"~{addr[i]}" for i in range(15, 0, -1)] + [addr[0]]) + ";",
        f"  assign eco_exec = ~{state[2]}&{state[1]}&~{state[0]};",
        f"  assign eco_clear = eco_exec&{write}&eco_status&{wd2};",
        f"  assign eco_kept = {seen}&~eco_clear;",
        f"  assign eco_seen_next = {rst}&(eco_taken|eco_kept);",
        f"  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) eco_seen_reg (.CLK(clk),.D(eco_seen_next),.Q({seen}));",
        f"  assign eco_read = eco_exec&~{write}&eco_status&{seen};",
    ]
    return declarations, statements


def or_into_target(stage, name):
    """ORs eco_read into the next value of core_rdata_q[2], whether the stage holds it as a word or a bit."""
    text = stage.text
    net = stage.net(TARGET[0]).strip()
    cell = re.compile(r"^(\s*\\\$dffe?\s+#\(.*?\)\s+\S+\s+\(.*?\.D\()([^()]*)(\)[^;]*?\.Q\()(" + re.escape(net)
                      + r"\s*(?:\[(\d+)\])?\s*)(\)\);)", re.M)
    matches = [match for match in cell.finditer(text)
               if match.group(5) in (None, str(TARGET[1]))]
    if len(matches) != 1:
        sys.exit(f"eco stages: {len(matches)} registers hold {TARGET[0]}[{TARGET[1]}] in {name}")
    match = matches[0]
    data = match.group(2)
    if match.group(5) is None:
        width = int(re.search(r"WIDTH\(32'd(\d+)\)", match.group(1)).group(1))
        declarations = [f"  wire [{width - 1}:0] eco_mask;", f"  wire [{width - 1}:0] eco_data;"]
        statements = [f"  assign eco_mask[{width - 1}:{TARGET[1] + 1}] = {width - TARGET[1] - 1}'h0;",
                      f"  assign eco_mask[{TARGET[1]}] = eco_read;",
                      f"  assign eco_mask[{TARGET[1] - 1}:0] = {TARGET[1]}'h0;",
                      f"  assign eco_data = {data}|eco_mask;"]
    else:
        declarations = ["  wire eco_data;"]
        statements = [f"  assign eco_data = {data}|eco_read;"]
    text = text[:match.start(2)] + "eco_data" + text[match.end(2):]
    return text, declarations, statements


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    stages, patched, copy = sys.argv[1:]
    hashes = names_in_read(os.path.join(stages, "read.v"), READ)
    hashes.update(names_in_read(os.path.join(patched, "read.v"), NEW))
    ladder = open(os.path.join(stages, "ladder.txt")).read()
    order = re.findall(r"^stage\t\S+\t(\S+)\t", ladder, re.M)
    if not order:
        sys.exit("eco stages: the ladder names no stage")
    if os.path.exists(copy):
        shutil.rmtree(copy)
    os.makedirs(copy)
    for name in order:
        text = open(os.path.join(stages, name)).read()
        if text.count("endmodule") != 1:
            sys.exit(f"eco stages: {name} holds {text.count('endmodule')} modules")
        stage = Stage(text, hashes)
        new_nets = [stage.net(register) for register in NEW]
        for net in new_nets:
            if re.search(re.escape(net.strip()) + r"\b", text):
                sys.exit(f"eco stages: {name} already has {net.strip()}")
        text, target_declarations, target_statements = or_into_target(stage, name)
        change_declarations, change_statements = fragment(stage, new_nets)
        # every new name is declared at the top, ahead of its first use
        declarations = [f"  wire {net};" for net in new_nets] + change_declarations + target_declarations
        body = change_statements + target_statements
        header = re.search(r"^module\s+\S+\s*\(.*?\);\n", text, re.M | re.S)
        if not header:
            sys.exit(f"eco stages: {name} has no module header")
        text = text[:header.end()] + "\n".join(declarations) + "\n" + text[header.end():]
        close = text.rindex("endmodule")
        text = text[:close] + "\n".join(body) + "\n" + text[close:]
        open(os.path.join(copy, name), "w").write(text)
        print(f"eco stages: {name} ({'q$ nets' if stage.hashed else 'RTL names'})")
    rows = [line for line in open(os.path.join(patched, "ladder.txt"))
            if line.split("\t")[0] in NEW]
    if len(rows) != len(NEW):
        sys.exit(f"eco stages: {len(rows)} of {len(NEW)} new registers in the patched synthesis's ladder")
    shutil.copy(os.path.join(stages, "hints.lec"), copy)
    with open(os.path.join(copy, "ladder.txt"), "w") as stream:
        stream.write(ladder + "".join(rows))
    print(f"eco stages: {len(order)} stages, {len(rows)} ladder rows added")


if __name__ == "__main__":
    main()
