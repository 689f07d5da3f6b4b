signoff-1: the first make signoff from a clean checkout
=======================================================

A fresh clone of 5f6f82a ran ``make signoff`` in one pass: both levels
rebuilt from RTL to GDS, then ``signoff run`` on the tile and on the top,
then the project's own checks. It took 44 minutes at 6 threads::

   SIGNOFF PASS rxe_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rxe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL flat timing
   FAIL scan shift rxe_top
   FAIL four-state rxe_top

``lock`` is not applicable in a clone that has no copy of the locked limits
beside it. The flat timing miss is the one in ``signoff/pending``. The two
other failures were of the make target, not of the design::

   scan-shift: FAIL, build/rxe_tile/5_2_stitch.v is missing
   four-state: FAIL, build/rxe_tile/5_2_stitch.v is missing

The top's simulations took the tile's stitched netlist, which only the
equivalence target writes. In the working build it had been there. The
checks now take the routed tile's netlist, as they take the routed top's.
Run so, the four-state run failed on the routed top::

   four-state: scan_out unknown in 400 of 400 cycles, first 0 cycles after release
   four-state: FAIL, 1 of 11 control outputs unknown after a 20.0 ns reset

Since the top's flops follow the tiles, chains 1 to 4 ended on top
registers that have no reset (``u_ingress0.tile_byte`` and ``tile_entry``),
so ``scan_out`` stayed unknown in functional mode. The stitch now moves the
last register with a synchronous reset in each chain to its end (eb59f7d),
and the rebuilt top passed the four-state run, the scan shift of all 9
chains and the floorplan check. Sign-off's slack on it read +8.3 ps setup
at SS and +4.9 ps hold at FF, against +3.9 and +1.6 ps before.
