# Counter tile sign-off configuration, stepping B0
# A new layout from synthesis of the frozen tree with the patches of eco1,
# eco2 and B0, in which every SRAM's clock is gated by its enable
include = "signoff/rxe_tile_b0.limits.toml"
design = "designs/rxe_tile_b0.json"

[files]
synth = "build/b0/rxe_tile/1_synth.v"
def = "build/b0/rxe_tile/6_final.def"
gds = "build/b0/rxe_tile/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/rxe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_tile.sdc"]

# The tile's ports face registers of rxe_top beside the tile. The budget is the project's own,
# derived in the tile's constraints, and is not part of the locked limits.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# The top's macros, for the top's bench in which the tile is tested where it stands
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# B0 drops into the chip in the place of release 1.1's tile: its ports, pins,
# pin order and outline are those of the eco2 tile. Its cells, placement and
# clock tree are new.
[frozen]
start = "build/eco2/rxe_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the stepping is a new layout that must fit the chip where release 1.1's tile stands, so only its ports, pins, pin order and outline are held"
