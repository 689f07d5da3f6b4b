# Top-level sign-off configuration
include = ["signoff/rxe_top.limits.toml", "signoff/rxe_top.power.toml"]
design = "design.json"

[files]
synth = "build/rxe_top/1_synth.v"
def = "build/rxe_top/6_final.def"
gds = "build/rxe_top/6_final.gds"

[[macro]]
name = "rxe_tile"
lef = "build/rxe_tile/views/rxe_tile.lef"
gds = "build/rxe_tile/6_final.gds"
lib = { slow = "build/rxe_tile/views/rxe_tile_SS.lib", typical = "build/rxe_tile/views/rxe_tile_TT.lib", fast = "build/rxe_tile/views/rxe_tile_FF.lib" }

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
