b0-3: B0's sign-off after the recorded cell count was mended
=============================================================

``release-7`` failed B0's tile on its recorded synthesis count alone, and
B0's top on ``levels`` alone, because the tile's run said FAIL. b174797
records the new count. ``signoff run --release -j 4`` of both B0
configurations then ran one after the other in the working tree, whose B0
layouts equal those of ``release-7`` byte for byte (DEF, GDS and tile
views compared), on 2026-12-28::

   SIGNOFF PASS rxe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... synth_cells=19024 ... power_mw=30.177 period_ns=0.8 setup_slack_ns=0.047021 hold_slack_ns=0.009559 ...

   SIGNOFF PASS rxe_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... synth_cells=19890 die_area_um2=91124 ... power_mw=150.3 ...

Both B0 configurations are signed off on these layouts, ``levels`` at the
top reading the tile's PASS. Release 2.0 still needs one release run that
passes at every level of every revision, and the released tiles and tops
keep their listed misses.
