# Coloane-SCRB: limits from the specification (ASAP7, flat)
kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 2.0

# clk: 1.06 GHz functional, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# south: data path
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# north: scheduler
[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# west: RAS agent
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# M8 and M9 belong to the chip's power grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for static drop; the key maps and the region table are the wide views of
# fakeram_256x128 and fakeram7_64x256, at the same capacity and power
[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram_256x128_wide = 2.4
macro_mw.fakeram7_64x256_wide = 1.5
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeram_256x64 = 1.5

# sustained rate and line latencies, from the workload and fault runs
[[goal]]
figure = "bench_cycles_per_line"
max = 24

[[goal]]
figure = "bench_max_clean_verdict_cycles"
max = 32

[[goal]]
figure = "bench_max_repair_cycles"
max = 256

# outline at RTL freeze: die 433.35 x 86.67 um, 5:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 37550
max = 37560
