include = "signoff/lapua_toe_eco.limits.toml"
# The patched RTL and bench, copied and patched by make eco-source
design = "build/eco/design.json"

[files]
synth = "build/lapua_toe_eco/synth/lapua_toe.v"
def = "build/lapua_toe_eco/final/lapua_toe_eco.def"
gds = "build/lapua_toe_eco/final/lapua_toe_eco.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/lapua_toe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lapua_toe.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# The ECO starts from the released layout of lapua_toe; it adds cells into
# filler space and moves none
[frozen]
start = "build/lapua_toe/final/lapua_toe.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Clock-domain crossings between clk and ring_clk

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1"]
reason = "the clk side's reset input, sampled by its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.stage1"]
reason = "the ring side's reset input, sampled by its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_ring.stage2"]
reason = "the ring side's reset reaches the clk side only through a two-flop synchronizer, so the link goes down while the ring side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_path.u_cmd_ctrl.clk_up", "u_ctrl_path.u_ring_node.ring_up", "u_ctrl_path.u_cmd_fifo.rd_gray", "u_ctrl_path.u_cmd_fifo.wr_gray", "u_ctrl_path.u_resp_fifo.rd_gray", "u_ctrl_path.u_resp_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, the clk side's ready level and the ring side's ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_path.u_cmd_fifo.g_entry[*].entry"]
to = ["u_ctrl_path.u_cmd_ctrl.cmd_data", "u_ctrl_path.u_cmd_ctrl.cmd_index", "u_ctrl_path.u_cmd_ctrl.cmd_op", "u_ctrl_path.u_cmd_ctrl.cmd_tag"]
reason = "command FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_path.u_resp_fifo.g_entry[*].entry"]
to = ["u_ctrl_path.u_ring_node.ring_o_data"]
reason = "response FIFO words, read into a passing FETCH frame only behind the synchronized write pointer"

# The ECO's own targets
[[goal]]
figure = "cells_moved"                 # no start cell moves
max = 0

[[goal]]
figure = "cells_added"                 # the patch's 511 cells at synthesis, 509 gates and 2 flip-flops, and at most 60 of repair
max = 571

[[goal]]
figure = "cells_removed"
max = 0
