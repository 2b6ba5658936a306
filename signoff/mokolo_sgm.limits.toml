# Mokolo-SGM sign-off limits

kind = "block"
kit = "asap7"

# planned size; sign-off bounds the synthesized netlist at 1.5 times it
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 9.0
macro_mw.fakeram7_256x32 = 2.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# cost stream
[[timing.port]]
name = "cost_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# disparity stream
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# register interface
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained throughput
[[goal]]
figure = "bench_cycles_per_pixel"
max = 8.0

# outline, fixed at RTL freeze: die 237.60 x 191.16 um
[[goal]]
figure = "die_area_um2"
max = 45420.0
