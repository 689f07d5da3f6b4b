# Counter tile sign-off configuration, revision eco2
include = "signoff/rxe_tile.limits.toml"
design = "designs/rxe_tile_eco2.json"

[files]
synth = "build/eco2/rxe_tile/1_synth.v"
def = "build/eco2/rxe_tile/6_final.def"
gds = "build/eco2/rxe_tile/6_final.gds"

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

# The layout starts from the routed first revision, whose pins, outline, macros and clock tree stay
[frozen]
start = "build/eco1/rxe_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells that the ECO removes, as its report lists them, and the new
# register, which joins a leaf of the clock tree
except = [
    "_29200_",
    "_29201_",
    "_29202_",
    "_29203_",
    "_29204_",
    "_29205_",
    "_29206_",
    "_29207_",
    "_29208_",
    "_29209_",
    "_29210_",
    "_29214_",
    "_29218_",
    "_29219_",
    "_29220_",
    "_29221_",
    "u_cfg.overrun_flag$_SDFF_PP0_"
]
reason = "The ECO copies the overrun flag and its cone into the routed first revision and sweeps the gates that fed only the old read-back bit. The cells listed are those swept gates, and the new flag register, which joins an existing clock leaf."

# ECO limits of the specification, where 2% of the start's 20580 instances is 411
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 411
