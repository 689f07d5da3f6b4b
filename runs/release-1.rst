release-1: the release run of base, eco1 and eco2
=================================================

A fresh clone of 88178b0, placed beside the locked limits, ran ``make
signoff SIGNOFF_FLAGS=--release`` in one pass in 121 minutes. It rebuilt the
tile and the top of the base from RTL to GDS, built ``eco1`` and ``eco2`` by
the ECO stage on the routed tiles, merged each revision's top with its tile,
and then judged the three revisions side by side, each with the release
bars::

   SIGNOFF PASS rxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

All 39 entries of the summary passed: the six sign-off runs, and on each
revision flat timing, scan shift and four-state at both levels, SLVT share
at both levels and the floorplan check, for the base the reset-view check
and the pending-buffer proof, and for the late revisions the ECO report,
equivalence with the patched RTL and the top's unchanged DEF::

   flat-timing: PASS at every corner and mode                                  (base, eco1, eco2)
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2953 flops     (base, eco1 tile)
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2954 flops     (eco2 tile)
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16720 flops    (base, eco1 top)
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16724 flops    (eco2 top)
   four-state: PASS, 4 control outputs known in 64 cycles after a 40.0 ns reset
   four-state: PASS, 11 control outputs known in 400 cycles after a 40.0 ns reset
   slvt-share: PASS, 39 of 20411 cells SLVT (0.19%, limit 32%)                 (base tile)
   slvt-share: PASS, 41 of 20575 cells SLVT (0.20%, limit 32%)                 (eco1 tile)
   slvt-share: PASS, 38 of 20673 cells SLVT (0.18%, limit 32%)                 (eco2 tile)
   slvt-share: PASS, 3142 of 25742 cells SLVT (12.21%, limit 32%)              (each top)
   equiv: PASS, build/eco1/rxe_tile/6_final.v equals the RTL of eco1
   equiv: PASS, build/eco2/rxe_tile/6_final.v equals the RTL of eco2
   reset-view: PASS, the view changed only at pclk edges and by the third edge after rst_n, 96 times
   buffer-proof: PASS, proved with one read at a time, refuted with two back to back

``record`` passed on all six configurations against ``runs/signoff.csv``,
and ``lock`` on the two base levels. The layouts are the same, byte for byte,
as those of ``signoff-4`` and ``eco-1``: the final DEFs of the base tile, the
base top and the ``eco2`` tile, and the ``eco1`` netlist, compare equal with
the working tree's rebuilds, so the figures of those records hold for this
run. The SDC sets no clock-path slew limit, so the clock-path slew check
does not apply. The hand-off views of all three revisions were built from the
same commit by ``make handoff`` in the working tree.
