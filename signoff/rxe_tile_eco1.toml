# Counter tile sign-off configuration, revision eco1
include = "signoff/rxe_tile.limits.toml"
design = "designs/rxe_tile_eco1.json"

[files]
synth = "build/eco1/rxe_tile/1_synth.v"
def = "build/eco1/rxe_tile/6_final.def"
gds = "build/eco1/rxe_tile/6_final.gds"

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

# The layout starts from the routed base, whose pins, outline, macros and clock tree stay
[frozen]
start = "build/rxe_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells that the ECO removes, as its report lists them
except = [
    "_30406_",
    "_30555_",
    "_30745_",
    "_30892_",
    "_31087_",
    "_31243_",
    "_31434_",
    "_31435_",
    "_31587_",
    "_31588_",
    "_31793_",
    "_31947_",
    "_32131_",
    "_32293_",
    "_32491_",
    "_32639_",
    "_32824_",
    "_32825_",
    "_32972_",
    "_32973_",
    "_33172_",
    "_33335_",
    "_33532_",
    "_33688_",
    "_33883_",
    "_34036_",
    "_34230_",
    "_34231_",
    "_34379_",
    "_34380_",
    "_34585_",
    "_34733_",
    "_34930_",
    "_35086_",
    "_35280_",
    "_35447_",
    "_35622_",
    "_35623_",
    "_35794_",
    "_35795_"
]
reason = "The ECO copies the changed cones of the 32 top-bit registers into the routed base and sweeps the gates that fed only their old inputs. The cells listed are those swept gates."

# ECO limits of the specification, where 2% of the start's 20416 instances is 408
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 408
