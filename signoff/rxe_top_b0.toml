# Top-level sign-off configuration, stepping B0
# A new layout from synthesis of the frozen tree with the patches of eco1,
# eco2 and B0, in which the descriptor queue's clock is gated by its enable,
# with the B0 tile's views and GDS
include = ["signoff/rxe_top_b0.limits.toml", "signoff/rxe_top.power.toml"]
design = "design_b0.json"

[files]
synth = "build/b0/rxe_top/1_synth.v"
def = "build/b0/rxe_top/6_final.def"
gds = "build/b0/rxe_top/6_final.gds"

[[macro]]
name = "rxe_tile"
lef = "build/b0/rxe_tile/views/rxe_tile.lef"
gds = "build/b0/rxe_tile/6_final.gds"
lib = { slow = "build/b0/rxe_tile/views/rxe_tile_SS.lib", typical = "build/b0/rxe_tile/views/rxe_tile_TT.lib", fast = "build/b0/rxe_tile/views/rxe_tile_FF.lib" }
report = "build/signoff/rxe_tile_b0/report.json"

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rxe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# Ports that the specification's budgets leave out (test, clock and reset ports, and every port in
# the shift mode) get the lane budget, the tightest of the block's.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# The APB byte-address bits 1:0 select nothing, because every register is a word, and the block
# starts a transfer in its setup phase, so PENABLE only marks the phase.
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "word registers ignore the byte address bits, and a transfer starts in its setup phase"

# Clock crossings of the APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_cfg.acknowledge"]
reason = "the APB request and the core's acknowledge each pass a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write"]
reason = "held stable while the request is high, and taken by the core only once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.response_data"]
reason = "held stable while the acknowledge is high, and taken on the APB side only once the synchronized acknowledge rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.rst_n_out"]
modes = ["func"]
reason = "the core reset is synchronized on clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_seen.first_stage"]
modes = ["func"]
reason = "the APB side reads the core reset as data, through a two-flop synchronizer on pclk that changes only on its edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.rst_n_out"]
modes = ["func"]
reason = "the APB reset is synchronized on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingress*.tile_valid"]
modes = ["func"]
reason = "the raw reset gates each lane's ready; when it falls the synchronized reset asserts at once and clears the lane register at the next edge, and when it rises the lane enable is still held low by the synchronized reset, so the register never takes the edge"

# B0 drops into the chip in the place of release 1.1's top: its ports, pins,
# pin order and outline are those of the eco2 top. Its cells, placement and
# clock tree are new.
[frozen]
start = "build/eco2/rxe_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the stepping is a new layout that must fit the chip where release 1.1's top stands, so only its ports, pins, pin order and outline are held"
