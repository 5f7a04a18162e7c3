# fec3d revision A: implementation side of the sign-off configuration
include = "signoff/fec3d.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fec3d/synth/fec3d.v"
def = "build/fec3d/final/fec3d.def"
gds = "build/fec3d/final/fec3d.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec3d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec3d_shift.sdc"]

# interrupt: registered, budgeted like the APB outputs
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.5]

# scan ports are still in functional mode; a fifth of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.142]
output_ns = [0.0, 0.142]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

[power]
workload = "test=workload"
