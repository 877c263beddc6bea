include = "signoff/fennel_lfe.limits.toml"
design = "design.json"

[files]
synth = "build/fennel_lfe/synth/synth.v"
def = "build/fennel_lfe/final/final.def"
gds = "build/fennel_lfe/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by two flops in its own domain"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
