signoff-4: the closing run of the base revision
===============================================

A fresh clone of 99a0be3, placed beside the locked limits so that ``lock``
is judged, ran ``make signoff`` in one pass. It rebuilt the tile, its views
and the top from RTL to GDS, ran ``signoff run`` on both levels, and ran
every project check::

   SIGNOFF PASS rxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing: SS func PASS, setup WNS 6.1 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps
   flat-timing: SS shift PASS, setup WNS 89.3 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps
   flat-timing: FF func PASS, setup WNS 89.6 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps
   flat-timing: FF shift PASS, setup WNS 246.1 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2953 flops
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16720 flops
   four-state: PASS, 4 control outputs known in 64 cycles after a 40.0 ns reset
   four-state: PASS, 11 control outputs known in 400 cycles after a 40.0 ns reset
   slvt-share: PASS, 39 of 20411 cells SLVT (0.19%, limit 32%)
   slvt-share: PASS, 3142 of 25742 cells SLVT (12.21%, limit 32%)
   check: 20 passed, 0 failed      (tile floorplan)
   check: 35 passed, 0 failed      (tile placed)
   check: 30 passed, 0 failed      (top floorplan)
   check: 42 passed, 0 failed      (top placed)
   reset-view: PASS, the view changed only at pclk edges and by the third edge after rst_n, 96 times
   selftest: PASS, the reset view check refused the copy

``lock`` passed on both levels, and ``record`` passed against
``runs/signoff.csv`` (17 of 17 items at the top). ``signoff/pending`` is
empty. The SDC sets no clock-path slew limit, so the clock-path slew check
does not apply.

.. list-table::
   :header-rows: 1

   * - Figure
     - rxe_tile
     - rxe_top
   * - Setup at SS, func
     - +60.6 ps
     - +7.3 ps (``nfa3_flow[15]`` to directory way 0)
   * - Hold at FF, func
     - +10.4 ps
     - +3.9 ps
   * - Worst lane ready path at SS
     - n/a
     - +33.1 ps (lane 1)
   * - Static drop, worst rail
     - 0.41%
     - 1.83% (VDD; VSS 1.59%)
   * - Power on the workload
     - 47.0 mW
     - 220.8 mW
   * - Standard-cell area
     - 2,805 um2
     - 3,756 um2 (own logic)
   * - Die area, goal
     - 12,852 um2 (at most 13,000), aspect 1.281 (1.25 to 1.35)
     - 91,124 um2 (at most 92,000)
   * - Wire length, router violations
     - 160,208 um, 0
     - 224,349 um, 0
   * - Clock-pin slew at TT, port skew at SS
     - 24.6 ps, 8.8 ps
     - 22.6 ps, 7.6 ps
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 99.3%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 18 of 20
   * - Gate-level runs
     - 24 of 24
     - 24 of 24

The top's control draw found the age-bit mutant described in the
verification chapter. The test that catches it landed after this run's
commit (d89685a), so this run counts it as a survivor.
