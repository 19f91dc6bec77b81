include = "signoff/parnaiba_erc_1333_w128.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/parnaiba_erc.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Release 5.0's layout
# The start is release 5.0's routed layout, rebuilt from its release commit by make release-5-0-layout and held
# to its checksum there.
[frozen]
start = "build/release_5_0/build/flow/6_final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
reason = "release 5.1 is release 5.0's routed layout with the reset gate of axi_arvalid and the buffer of its rst_n input added, so the ports, pin shapes and places, die and core (those of release 4.0 as well), every placed cell and the clock tree stay, and only the nets of the two new cells are routed again"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The project's own SRAM model, in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Fixed AXI burst form
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every fill burst is two beats of 32 bytes, INCR, so these outputs are constants"

# Tile rows start on 64-byte boundaries
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "every fill burst reads one 64-byte tile row, whose address is a multiple of 64"

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words and the specification ignores the byte offset"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes the transfer in its setup phase and answers with apb_pready, so the enable phase adds nothing"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "fills count their own beats"

[[allow]]
what = "unread_input"
names = ["axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]", "axi_rdata[188]", "axi_rdata[189]", "axi_rdata[190]", "axi_rdata[191]", "axi_rdata[252]", "axi_rdata[253]", "axi_rdata[254]", "axi_rdata[255]"]
reason = "bits 63:60 of each 64-bit source word hold no sample and are ignored by the specification"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the port, synchronized on both edges by u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset, asynchronous at the port, synchronized on both edges by u_apb_reset_sync"

# Scan ports in functional mode
# They idle with scan_en held at 0 but stay timed, with the budget of the output stream that shares
# their south edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Register access handshake between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.ack", "u_core_reset_sync.sync_out"]
reason = "four-phase request and acknowledge, and the core reset state seen by the APB side, each through a two-flop bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata"]
reason = "held on the APB side from the request until the acknowledge falls, and used by the core only in the cycle that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.ack_rdata", "u_apb_bridge.ack_error"]
reason = "held on the core side from the access until the next request, and captured on apb_clk only when the synchronized acknowledge is seen"
