# fec3d_fast: the specification's limits for the faster speed grade,
# revision A's function with the core clock at 1.55 GHz
kind = "block"
kit = "asap7"
cells = 160000

# crossings and reset inputs are bounded within one core period
[timing]
max_delay_ns = 0.645

# core clock and APB clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.645
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# data from the demapper and to the deframer, as at 1.41 GHz
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.355]

# APB4
[[timing.port]]
name = "paddr*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "psel"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "penable"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pwrite"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pwdata*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pstrb*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pprot*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "prdata*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "pready"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "pslverr"
modes = ["func"]
output_ns = [0.0, 4.5]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# sustained workload at a pre-FEC bit-error ratio of 2e-3
[[goal]]
figure = "bench_cube_interval_cycles"
max = 2048

[[goal]]
figure = "bench_latency_cycles"
max = 4100

[[goal]]
figure = "bench_overruns"
max = 0

[[goal]]
figure = "bench_missed_iterations"
max = 0

[[goal]]
figure = "bench_pre_fec_ber_ppm"
min = 2000

[[goal]]
figure = "bench_cubes"
min = 4

# revision A's outline, so that the grade is a drop-in for the chip:
# 357.696 x 223.560 um
[[goal]]
figure = "die_area_um2"
min = 79966
max = 79967
