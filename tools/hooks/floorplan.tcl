# laypnr settings kept in the database from the floorplan on

# Keep the reset gates before registers, and copy no registers, so that
# the equivalence check can pair every register and its reset with the RTL.
set_opt_config -keep_reset_gates 1 -copy_registers off
