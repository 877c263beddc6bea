include = "signoff/fennel_lfe_metal.limits.toml"
design = "design_metal.json"

# The change's netlist before layout is release 1.4's with the patch mapped onto spares. The patched RTL
# resynthesized builds the multipliers differently, which leaves their registers undecided in equiv.
[files]
synth = "build/fennel_lfe_metal/metal_map/metal_map.v"
def = "build/fennel_lfe_metal/final/final.def"
gds = "build/fennel_lfe_metal/final/final.gds"

# release 1.4's routed layout is the start, and every cell, fill cell and place stays
[frozen]
start = "build/fennel_lfe/final/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# the ECO's own targets; the bound on rerouted nets is derived in doc/spec.rst from the patch's nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit views are used as shipped; the simulation models are the project's own
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tests/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch on ring_clk between the ring-domain segment and the core flops of scan chain 7"

# Scan data moves only in shift. In functional mode the scan ports keep a small budget at the core clock,
# so the paths from the last flop of each chain stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.req_q", "u_cfg_regs.ack_q"]
reason = "request and acknowledge of the configuration handshake between ring_clk and clk, each through sync_handshake, whose first stage takes the sending flop's output directly"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.held_addr_q", "u_cfg_regs.held_wdata_q", "u_cfg_regs.held_write_q", "u_cfg_regs.core_rdata_q", "u_cfg_regs.core_ok_q"]
reason = "request and answer words held still while the request or acknowledge passes its synchronizer; each is taken under an enable from that synchronizer's output"

[power]
workload = "+test=workload +cases=build/fennel_lfe_metal/source/tests/cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The edge flag's compare and its kept_m mask, damaged in the patched copy's fit_seq. Each build fails when its
# pattern is missing, so that no fault runs on an undamaged copy.
[[fault]]
name = "edge_high_compare_dropped"
build = '''grep -q 'value == FP_ZERO || value == EDGE_HIGH;' build/fennel_lfe_metal/source/rtl/fit_seq.sv && sed -i 's/value == FP_ZERO || value == EDGE_HIGH;/value == FP_ZERO;/' build/fennel_lfe_metal/source/rtl/fit_seq.sv'''
fails = "bench"

[[fault]]
name = "edge_mask_dropped"
build = '''grep -q 'if (e < kept_m && (on_edge' build/fennel_lfe_metal/source/rtl/fit_seq.sv && sed -i 's/if (e < kept_m && (on_edge/if ((on_edge/' build/fennel_lfe_metal/source/rtl/fit_seq.sv'''
fails = "bench"

# The edge-seen bit's planted faults, in the patched copy: the notice taken as a header, the header
# marked from the beat count alone, and a clear that wins over the event
[[fault]]
name = "edge_seen_set_by_notice"
build = '''python3 tests/faults/plant.py build/fennel_lfe_metal/source/rtl/res_out.sv "assign edge_mark = out_valid_q & status_q[7] & (skid_valid_q ? beat_q == 3'd2 : beat_q == 3'd1);" "assign edge_mark = out_valid_q & (beat_q == 3'd0 ? out_data_q[39] : status_q[7] & (skid_valid_q ? beat_q == 3'd2 : beat_q == 3'd1));"'''
fails = "bench"

[[fault]]
name = "edge_header_without_skid"
build = '''python3 tests/faults/plant.py build/fennel_lfe_metal/source/rtl/res_out.sv "(skid_valid_q ? beat_q == 3'd2 : beat_q == 3'd1)" "(beat_q == 3'd1)"'''
fails = "bench"

[[fault]]
name = "edge_clear_beats_event"
build = '''python3 tests/faults/plant.py build/fennel_lfe_metal/source/rtl/cfg_regs.sv "edge_seen_q <= rst_n & (edge_taken | (edge_seen_q & ~edge_clear));" "edge_seen_q <= rst_n & ~edge_clear & (edge_taken | edge_seen_q);"'''
fails = "bench"
