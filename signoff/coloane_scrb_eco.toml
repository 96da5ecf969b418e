include = ["signoff/coloane_scrb.limits.toml", "signoff/coloane_scrb.feed.toml", "signoff/coloane_scrb_eco.frozen.toml"]
design = "$tree/design.json"
patience = 4

# The files that design.json names are read from the root that signoff runs in, so this configuration is run from
# the root of the patched tree with -D tree=. and judges the files there. From the repository's root it finds no
# device_marks and fails. The build folder is then two levels up, since the tree is build/eco/tree.
# The [frozen] table, with the signed-off database as its start and the cells that the change removed or moved as its
# exceptions, is written by scripts/frozen_except.py after the change.
[vars]
tree = "build/eco/tree"
build = "../.."

[files]
synth = "$build/flow/results/asap7/coloane_scrb/eco/1_2_yosys.v"
odb = "$build/flow/results/asap7/coloane_scrb/eco/6_final.odb"
gds = "$build/flow/results/asap7/coloane_scrb/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128_wide"
lef = "$build/macros/fakeram_256x128_wide.lef"
lib = { typical = "$build/macros/fakeram_256x128_wide.lib" }
model = ["rtl/models/fakeram_256x128_wide.sv"]

[[macro]]
name = "fakeram7_64x256_wide"
lef = "$build/macros/fakeram7_64x256_wide.lef"
lib = { typical = "$build/macros/fakeram7_64x256_wide.lib" }
model = ["rtl/models/fakeram7_64x256_wide.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after floorplanning and the chains are stitched after global placement"

# ports that no interface of the specification names: the clock's driver, the reset,
# the test ports, and every port in scan shift
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# failing device per rank: rates of a rank in which every line fails, before and after the mark, at 116 cycles of
# read latency, each within 0.5 of 32.0 and 27.8
[[goal]]
figure = "bench_failing_cycles_per_line_before"
min = 31.5
max = 32.5

[[goal]]
figure = "bench_failing_cycles_per_line_after"
min = 27.3
max = 28.3

[[goal]]
figure = "bench_unmarked_failing_cycles_per_line"
min = 31.5
max = 32.5

[[goal]]
figure = "bench_marked_cycles_per_line"
min = 27.3
max = 28.3

# last beat to release of a failing line with nothing ahead of it, unmarked and decided by its mark, and of a marked
# line behind lines decided by their marks
[[goal]]
figure = "bench_unmarked_repair_cycles"
min = 69

[[goal]]
figure = "bench_marked_repair_cycles"
max = 45

[[goal]]
figure = "bench_marked_worst_repair_cycles"
max = 167

# the failing-device event after the first offer of the 16th corrected release, with an empty queue
[[goal]]
figure = "bench_failing_report_cycles"
max = 2
