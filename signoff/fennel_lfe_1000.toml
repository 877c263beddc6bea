include = "signoff/fennel_lfe_1000.limits.toml"
design = "design_1000.json"

[files]
synth = "build/fennel_lfe/synth/synth.v"
def = "build/fennel_lfe/final/final.def"
gds = "build/fennel_lfe/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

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
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The edge flag's compare and its kept_m mask, damaged in the copy's fit_seq. Each build fails when its
# pattern is missing, so that no fault runs on an undamaged copy.
[[fault]]
name = "edge_high_compare_dropped"
build = '''grep -q 'value == FP_ZERO || value == EDGE_HIGH;' rtl/fit_seq.sv && sed -i 's/value == FP_ZERO || value == EDGE_HIGH;/value == FP_ZERO;/' rtl/fit_seq.sv'''
fails = "bench"

[[fault]]
name = "edge_mask_dropped"
build = '''grep -q 'if (e < kept_m && (on_edge' rtl/fit_seq.sv && sed -i 's/if (e < kept_m && (on_edge/if ((on_edge/' rtl/fit_seq.sv'''
fails = "bench"
