# fec3d revision B: ECO b (unconverged count) on the routed database of revision A with ECO a
include = "signoff/fec3d.limits.toml"
design = "$eco/src/design.json"
patience = 4

# The round's build, the build that it started from, and revision A's build,
# which holds the run-time copy of the register file's LEF. -D eco=... and
# -D start=... point a run at other builds.
[vars]
eco = "build/fec3d_revb"
start = "build/fec3d_eco_a"
base = "build/fec3d"

# the patched RTL's synthesis, and the routed database after the ECO
[files]
synth = "$eco/synth/fec3d.v"
def = "$eco/final/fec3d.def"
gds = "$eco/final/fec3d.gds"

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

# The layout uses a copy of the register file's LEF whose M4 obstruction spans
# the macro's whole width, as the other SRAMs' LEFs have it.
[[macro]]
name = "fakeregfile_128x64"
lef = "$base/lef/fakeregfile_128x64.lef"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "pstrb[1]", "pstrb[2]", "pstrb[3]", "test_mode"]
reason = "registers are word-aligned and at most 4 bits wide, so the low address bits, the upper write data and the upper strobes carry nothing; pprot is ignored as the interface specification says; test_mode needs no logic because every clock gate takes scan_en and every reset is synchronous"

# clock-domain crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_config_handshake.request", "u_apb_regs.u_config_handshake.request_taken", "u_apb_regs.u_cubes_crossing.gray_count", "u_apb_regs.u_framing_crossing.gray_count", "u_apb_regs.u_overruns_crossing.gray_count"]
reason = "the configuration handshake's request and acknowledge toggles, and the three counts in Gray code, each bit through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset_on_pclk.first_stage"]
reason = "the core reset input, synchronised into both clock domains"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset_on_clk.first_stage"]
reason = "the APB reset input, synchronised into both clock domains"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.u_core_ready_crossing.core_running"]
reason = "the core's out-of-reset flag, synchronised into pclk for the STATUS register"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_result_crossing.held"]
to = ["u_apb_regs.u_result_crossing.captured"]
reason = "the per-cube result is held from one window end to the next and captured when the synchronised cube count changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_config_handshake.held_value"]
to = ["u_apb_regs.u_config_handshake.core_value"]
reason = "the pass limit is held while its request toggle crosses and is taken when the synchronised request arrives"

# The round is a metal-only change: every cell of the start database, fill
# included, keeps its place, and so do the pins, their order along each
# edge, the outline and the clock tree. Macros are held by make's eco-macros
# target, which [frozen] has no item for.
#
# Layers the round has no need to change, which keep the start's shapes:
#   M8, M9  the power mesh; signals route on M1 to M7 only
#   V7      the grid's vias from the M7 straps up to M8; no signal reaches M8
#   V8      the grid's vias between M8 and M9
[frozen]
start = "$start/final/fec3d.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO b reconnects spare gates and eight spare flops of the apb clusters beside the APB registers; the flops were on pclk leaves and in chain 31 already, and the gates whose outputs the patch replaces keep their places as reclaimed spares. It adds, moves and removes no cell and leaves the fill in place, so it changes wires and vias on M1 to M7 only"

# An ECO adds at most 150 cells and moves or resizes at most 1% of the
# instances. The basis is the start database's instances without taps and
# fill: ECO a's 108,678 standard cells (spares among them) and 22 macros,
# so 1% is 1,087.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved_or_resized"
value = "cells_moved + cells_resized"
max = 1087

# The hand-off views committed under handoff/revision_b equal the ones this build
# wrote (make views, make handoff); Liberty may differ within 1%.
[[rebuilt]]
committed = "handoff/revision_b/fec3d.lef"
built = "$eco/views/fec3d.lef"
[[rebuilt]]
committed = "handoff/revision_b/fec3d_*.lib"
built = "$eco/views/fec3d_*.lib"
[[rebuilt]]
committed = "handoff/revision_b/fec3d_func.sdc"
built = "$eco/views/fec3d_func.sdc"
[[rebuilt]]
committed = "handoff/revision_b/fec3d_shift.sdc"
built = "$eco/views/fec3d_shift.sdc"
[[rebuilt]]
committed = "handoff/revision_b/fec3d_scan_chains.txt"
built = "$eco/views/fec3d_scan_chains.txt"
[[rebuilt]]
committed = "handoff/revision_b/fec3d_spares.txt"
built = "$eco/views/fec3d_spares.txt"
