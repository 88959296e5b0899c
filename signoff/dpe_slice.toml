# Slice sign-off, a hardened block placed four times in the top
include = "signoff/dpe_slice.limits.toml"
design = "designs/dpe_slice.json"

# The build folder, which a run may move with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/dpe_slice/synth/dpe_slice.v"
def = "$build/dpe_slice/6_final.def"
gds = "$build/dpe_slice/6_final.gds"

# Modes, each from the same constraints
[[mode]]
name = "func"
sdc = ["constraints/dpe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_slice.sdc"]

# Dispatch from the top's stage above the slice
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "verdict_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Modulator port, with the top's buffer and wire to the die edge outside
[[timing.port]]
name = "mod_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Register ring, half its period
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port in scan shift, half its period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv", "tb/models/sram_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Resets, each into a two-stage synchronizer on its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the clk and ring domains"

# Resets with the synchronizers bypassed
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester drives rst_n in step with clk; the constraints time ring_rst_n as a ring input in this mode, so it is no crossing here"

# Ring handshake, ring side to clk side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_node.request"]
reason = "four-phase request into the clk side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.write", "u_regs.u_node.header_tail", "u_regs.u_node.data"]
reason = "stable while the request is high and for a ring cycle after a ring reset drops it; the clk side copies them when the synchronized request rises, and carries the copy out only if the synchronized request shows the request still high at the copy's edge"

# Ring handshake, clk side to ring side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_regs.ready_flag", "u_regs.u_regs.active", "u_regs.u_regs.acknowledge"]
reason = "ready flag, access and acknowledge into the ring side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_regs.response_data", "u_regs.u_regs.response_status"]
reason = "held while the acknowledge is high, and copied once the synchronized acknowledge is seen"

# Scan, stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops, stitches the chains after placement and threads them again by clock leaf after the clock tree"
