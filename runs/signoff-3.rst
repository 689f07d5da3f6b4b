signoff-3: the first closing run, failed on the record of new figures
=====================================================================

A fresh clone of e84b98d, placed beside the locked limits, ran ``make
signoff`` in one pass in 83 minutes. Every check of both levels passed
except ``record``, and the top's ``levels`` check failed in turn because the
tile's verdict was FAIL::

   FAIL  record       15 of 16 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): tile_aspect
   SIGNOFF FAIL rxe_tile (not signed off): 28 passed; failed: record
   FAIL  levels       0 of 1 items passed
         fail rxe_tile: build/signoff/rxe_tile/report.json says FAIL
   FAIL  record       14 of 17 items passed
         fail cell_area_um2: 3756.5, recorded as 3650.3 (within 73)
         fail excepted_endpoints: 385, recorded as 389 (within 0.02)
         fail wire_length_um: 2.2435e+05, recorded as 2.0897e+05 (within 4.18e+03)
   SIGNOFF FAIL rxe_top (not signed off): 28 passed; failed: levels, record

The tile's outline goal brought a figure that ``runs/signoff.csv`` did not
hold, and the top's RTL change after the freeze moved its area and wire
length. Both were recorded from this run's layouts (``signoff run --only
... --record``, 8e6cc92 and 99a0be3), and the closing run was repeated from a
new clone (``signoff-4``). The project's checks all passed in this run::

   flat-timing: PASS at every corner and mode
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2953 flops
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16720 flops
   four-state: PASS, 4 control outputs known in 64 cycles after a 40.0 ns reset
   four-state: PASS, 11 control outputs known in 400 cycles after a 40.0 ns reset
   slvt-share: PASS, 39 of 20411 cells SLVT (0.19%, limit 32%)
   slvt-share: PASS, 3142 of 25742 cells SLVT (12.21%, limit 32%)
   reset-view: PASS, the view changed only at pclk edges and by the third edge after rst_n, 96 times
   buffer-proof: PASS, proved with one read at a time, refuted with two back to back

Its mutant check at the top drew a new survivor, an inverted condition of
the dispatcher's age-bit update. It is treated in ``signoff-4``'s record.
