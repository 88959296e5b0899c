# Top sign-off, with the four slices as one hardened block
include = ["signoff/dpe_top.limits.toml", "signoff/dpe_top.power.toml"]
design = "designs/dpe_top.json"

# Give every tool three times its usual time, because the top's DRC alone takes about 96 minutes over 282 windows
patience = 3

# The build folder and the slice's own sign-off report, which a run may move with -D
[vars]
build = "build"
slice_report = "build/signoff/dpe_slice/report.json"

# The top's netlist before layout, and its final layout
[files]
synth = "$build/dpe_top/synth/dpe_top.v"
def = "$build/dpe_top/6_final.def"
gds = "$build/dpe_top/6_final.gds"

# Modes, each from the same constraints
[[mode]]
name = "func"
sdc = ["constraints/dpe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_top.sdc"]

# Scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Classifier ways, with the project's own model
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv", "tb/models/sram_model.sv"]

# Memories inside the slices
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Slice, placed four times
[[macro]]
name = "dpe_slice"
lef = "$build/dpe_slice/final/dpe_slice.lef"
gds = "$build/dpe_slice/6_final.gds"
report = "$slice_report"
lib = { slow = "$build/dpe_slice/final/dpe_slice_ss.lib", typical = "$build/dpe_slice/final/dpe_slice_tt.lib", fast = "$build/dpe_slice/final/dpe_slice_ff.lib" }

# Resets into the slices, whose own synchronizers the slice's run judges
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
modes = ["func"]
reason = "each slice takes both raw resets into its own two-stage synchronizers, which the slice's crossing check passes"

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

# Ring handshake of node 0, ring side to clk side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_node.request"]
reason = "four-phase request into the clk side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.write", "u_regs.u_node.header_tail", "u_regs.u_node.data"]
reason = "stable while the request is high and for a ring cycle after a ring reset drops it; the clk side copies them when the synchronized request rises, and carries the copy out only if the synchronized request shows the request still high at the copy's edge"

# Ring handshake of node 0, clk side to ring side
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
reason = "the flow swaps in scan flops and stitches the chains after placement"

# Slices keep their own mutants
[[mutants.keep]]
module = "dpe_slice"
reason = "the slice is a hardened partition whose own bench and mutant run at its level cover its logic; the top's draw is kept to the top's own units"

# Lockup latches at the end of the top's own scan segment
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes a lockup latch ahead of every slice, so that clock skew between the last flop before it and the slice's first flop cannot break hold in scan shift"
