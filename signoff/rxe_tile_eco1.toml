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
except = [
    "_30650_",
    "_30795_",
    "_30991_",
    "_31141_",
    "_31334_",
    "_31487_",
    "_31679_",
    "_31680_",
    "_31851_",
    "_31852_",
    "_32050_",
    "_32205_",
    "_32399_",
    "_32572_",
    "_32771_",
    "_32913_",
    "_33098_",
    "_33247_",
    "_33248_",
    "_33445_",
    "_33591_",
    "_33789_",
    "_33949_",
    "_34151_",
    "_34299_",
    "_34489_",
    "_34490_",
    "_34632_",
    "_34834_",
    "_34979_",
    "_35175_",
    "_35321_",
    "_35517_",
    "_35671_",
    "_35846_",
    "_35847_",
    "_36016_",
    "_36017_"
]
reason = "The ECO copies the changed cones of the 32 top-bit registers into the routed base and sweeps the gates that fed only their old inputs. The cells listed are those swept gates."

# ECO limits of the specification, where 2% of the start's 20416 instances is 408
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 408
