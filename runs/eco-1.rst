eco-1: the two late revisions built and signed off in the working tree
======================================================================

The ECO stage of 6b396d3 built ``eco1`` on the routed base tile and
``eco2`` on ``eco1`` (``make eco REV=eco1``, ``REV=eco2``). Each revision's
top is the base top's routed layout of 5d1fbb8 with the revision's tile
(``make eco-top``). ``signoff run --record`` then judged all four
configurations with the benches of d89685a, which wrote their figures to
``runs/signoff.csv``::

   SIGNOFF PASS rxe_tile_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_tile_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL rxe_top_eco2 (not signed off): 27 passed; failed: power, ir, levels
   PASS  power        4 of 4 items passed     (again, once the tile's report existed)
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed

The top of ``eco2`` was started before the tile of ``eco2`` had written its
report, so ``power``, ``ir`` and ``levels``, which read that report, failed
with "there is no file build/signoff/rxe_tile_eco2/report.json". The three
were run again with ``--only power,ir,levels,record --record`` once it
existed, and passed. ``record`` is not applicable in a run that writes the
record. The project checks of both revisions (``make eco-check-floorplan``,
flat timing with the revision's tile, scan shift, four-state and SLVT share
at both levels) passed::

   check: 35 passed, 0 failed      (eco1 and eco2 routed tile)
   flat-timing: PASS at every corner and mode      (eco1, eco2)
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2954 flops      (eco2 tile)
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16724 flops     (eco2 top)
   four-state: PASS, 11 control outputs known in 400 cycles after a 40.0 ns reset
   slvt-share: PASS, 38 of 20673 cells SLVT (0.18%, limit 32%)      (eco2 tile)

The ECO report script::

   eco-report: PASS, 202 added (limit 300), 0 moved (limit 408), no macro moved
   eco-report: PASS, 115 added (limit 300), 0 moved (limit 412), no macro moved

The equivalence check found each revision's routed tile EQUIVALENT to its
patched RTL, and the netlist that each ECO started from NOT-EQUIVALENT to
it (eco1 and eco2 alike).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco1`` tile
     - ``eco2`` tile
     - ``eco1`` top
     - ``eco2`` top
   * - Setup at SS
     - +63.0 ps
     - +58.4 ps
     - +7.3 ps
     - +7.3 ps
   * - Hold at FF
     - +10.4 ps
     - +10.4 ps
     - +3.9 ps
     - +3.9 ps
   * - Cells added, removed, resized, moved
     - 202, 38, 0, 0
     - 115, 17, 0, 0
     - 0, 0, 0 (netlist frozen)
     - 0, 0, 0 (netlist frozen)
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.6%, 99.3%
     - 99.6%, 99.3%

The top of ``eco2`` drew one survivor that the tile's own draw did not: the
chain term of unit 5's overrun in tile 0 stuck at 0. The eco2 checks drove
tile 3 alone then. They now raise, hold and clear the flag in each of the
four tiles on its own and provoke an overrun from every unit of every tile
(eco2 bench patch after this run), which fails on a copy with that mutant
and passes on the patched RTL. The first bench of ``eco2`` caught 25 of 30 mutants (83.3%, bar 85%),
because the flag was provoked from a few units only. The bench now provokes
an overrun from every unit of tile 3 in turn and checks that chained lower
units leave the flag clear (6e95ccc), and catches 28 of 30. The top's
control draw caught the age-bit mutant with the test of d89685a.
