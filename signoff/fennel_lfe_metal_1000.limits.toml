kind = "block"
kit = "asap7"

# the metal-only ECO of the edge-seen bit on the 1,000 MHz grade, held to that grade's limits; the bar is twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM macro at full load
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_32x46 = 1.5, fakeram7_128x64 = 1.5 }

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# window and result streams, abutting the stream switch, whose own delay does not shrink with the clock
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test ports in functional mode: drive and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port during scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# worst iteration of each kind over every bench run, in cycles as at 900 MHz
[[goal]]
figure = "bench_max_iteration_cycles_one_emitter"
max = 700

[[goal]]
figure = "bench_max_iteration_cycles_three_emitters"
max = 2400

# the outline of the 900 MHz grade, so that either grade drops into the same place: 216.054 x 136.620 um
[[goal]]
figure = "die_area_um2"
max = 29520
