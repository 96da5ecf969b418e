include = ["signoff/coloane_scrb.limits.toml", "signoff/coloane_scrb.feed.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/coloane_scrb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/coloane_scrb/base/6_final.odb"
gds = "build/flow/results/asap7/coloane_scrb/base/6_final.gds"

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
lef = "build/macros/fakeram_256x128_wide.lef"
lib = { typical = "build/macros/fakeram_256x128_wide.lib" }
model = ["rtl/models/fakeram_256x128_wide.sv"]

[[macro]]
name = "fakeram7_64x256_wide"
lef = "build/macros/fakeram7_64x256_wide.lef"
lib = { typical = "build/macros/fakeram7_64x256_wide.lib" }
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
