release-3: the one-pass release run of release 1.1
==================================================

Run release-2 (a1b5391) signed off all six configurations but lost one
of its 50 summary entries to a race between the revisions' chains on one
content stamp file. e0e835e gives each shell a stamp file of its own, and
3d4e908 changes only records and documents after it. This run is the release
run of that commit, in one pass.

A fresh clone of 3d4e908, placed beside the locked limits, ran ``make
signoff SIGNOFF_FLAGS=--release`` at the pinned thread counts (6 for the
layout steps, 4 for equivalence, flat timing and simulation),
on a machine that ran nothing else. It ended with exit status 0 after 116
minutes. It rebuilt the base tile and top from RTL to GDS, built ``eco1``
and ``eco2`` by the ECO stages on the routed tiles and tops, and judged the
three revisions side by side under the release bars::

   SIGNOFF PASS rxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

All 50 entries of the summary passed: 16 for the base, 17 for ``eco1`` and
17 for ``eco2``, the floorplan check of the ``eco2`` top among them. From
the project checks' own lines::

   check: base layouts against runs/release-1.sha256      build/rxe_tile/6_final.def: OK, build/rxe_top/6_final.def: OK
   flat-timing: PASS at every corner and mode                                  (base, eco1, eco2)
   flat-timing: SS func, worst setup 5.1 to 7.8 ps, worst hold 19.2 to 21.4 ps (three revisions)
   flat-timing: FF func, worst hold 4.4 to 4.5 ps                              (three revisions)
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2953 flops     (base, eco1 tile)
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2954 flops     (eco2 tile)
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16720 flops    (base, eco1 top)
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16724 flops    (eco2 top)
   four-state: PASS, 4 control outputs known in 64 cycles after a 40.0 ns reset     (each tile)
   four-state: PASS, 11 control outputs known in 400 cycles after a 40.0 ns reset   (each top)
   slvt-share: PASS, 39 of 20411, 41 of 20575, 38 of 20673 cells SLVT          (tiles: base, eco1, eco2)
   slvt-share: PASS, 3142 of 25742 cells SLVT (12.21%, limit 32%)              (base top)
   slvt-share: PASS, 3142 of 25768 cells SLVT (12.19%, limit 32%)              (eco1, eco2 top)
   eco-report: PASS, 202 added (limit 300), 0 moved (limit 408), no macro moved   (eco1 tile)
   eco-report: PASS, 115 added (limit 300), 0 moved (limit 412), no macro moved   (eco2 tile)
   eco-report: PASS, 26 added (limit 40), 0 moved (limit 0), no macro moved    (eco1 top)
   eco-report: PASS, 0 added (limit 0), 0 moved (limit 0), no macro moved      (eco2 top)
   equiv: PASS, build/eco1/rxe_tile/6_final.v equals the RTL of eco1
   equiv: PASS, build/eco1/rxe_top/6_final.v equals the top RTL of eco1
   equiv: PASS, build/eco2/rxe_tile/6_final.v equals the RTL of eco2
   equiv: PASS, build/eco2/rxe_top/6_final.v equals the top RTL of eco2
   clock-figures: PASS, 32 figures a tile and 60 a top                         (each revision)
   reset-view: PASS, the view changed only at pclk edges and by the third edge after rst_n, 96 times
   buffer-proof: PASS, proved with one read at a time, refuted with two back to back

``lock`` and ``record`` passed on all six configurations, ``record`` against
``runs/signoff.csv``. The base revision's final DEFs equal release 1.0's
byte for byte.

Against release-2
-----------------

The twelve final DEF and GDS files below equal those of run ``release-2``
byte for byte, and so do the six clock figure files. Of the figures in the
six sign-off reports, only the simulation's run time differs. Every figure
of release-2's table therefore stands for this run too:

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ``eco1``
     - ``eco2``
   * - Tile setup at SS, hold at FF
     - +60.6, +10.4 ps
     - +63.0, +10.4 ps
     - +58.4, +10.4 ps
   * - Top setup at SS, hold at FF
     - +7.3, +3.9 ps
     - +7.3, +3.9 ps
     - +7.3, +3.9 ps
   * - Tile and top static drop, worst rail
     - 0.41%, 1.83%
     - 0.41%, 1.83%
     - 0.41%, 1.83%
   * - Top power on the workload
     - 220.8 mW
     - 220.8 mW
     - 220.8 mW
   * - Throughput (bytes a kcycle), exit latency (cycles)
     - 3,764, 7
     - 3,764, 7
     - 3,764, 7
   * - Top coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%
     - 99.6%, 99.4%
   * - Top cells added, removed, resized, moved (sign-off)
     - n/a
     - 26, 0, 0, 0
     - 0, 0, 0, 0
   * - Tile cells added, removed, resized, moved (sign-off)
     - n/a
     - 202, 38, 0, 0
     - 115, 17, 0, 0

Checksums
---------

The run's final layouts, as ``make signoff`` printed them (``make
layout-sums``)::

   8e596c6b2122103b8cbb74d72f6e8abce39db13ad1df6a82f0c73f359b788dbe  build/rxe_tile/6_final.def
   fd9ac506d75993c19c93a5ec7ff7f657f17ec0d169cea721187e14d65af4172d  build/rxe_tile/6_final.gds
   f16e12574825d35fa2618c2eb9c9e39b25a3c4ef11c76f1e15f520a7d89e53c7  build/rxe_top/6_final.def
   bd933b4273fcde81600bac9575871e44e868aa1ee4f7819d955de2a1c1c0a5d4  build/rxe_top/6_final.gds
   7a76cc3dd2c2bfcce0f1d91d699364dc4ad8d237a92f8f1e108ed4ae5dbf12b0  build/eco1/rxe_tile/6_final.def
   798f99cd12804fc8fe7ba3b6fe38748c3328ba2cce468d4c720781d6876c6dfa  build/eco1/rxe_tile/6_final.gds
   02313913a4959740b9722accfcc7ae07ab8921f3a89e06df6ab5f1c241396a5e  build/eco1/rxe_top/6_final.def
   c2990e1b6326b44167193b576df83eb48e86fdc00cdd2d3713633fb57295fe5a  build/eco1/rxe_top/6_final.gds
   6c0952c87398a9d98244b03adc595efce35f496dd584ed569e633e58d0965a7d  build/eco2/rxe_tile/6_final.def
   9134c02fb8041947f6eb1da142ca20d88257e9e1bf2f386f48285e80e66faf10  build/eco2/rxe_tile/6_final.gds
   0baa39a07e7084e0c781df25c11a2f5dd0be522ca9d3cbe241806f8412072434  build/eco2/rxe_top/6_final.def
   081f9a352f6ad63d12362b6059ced1a69531efaf82e0e1ae43a26ca95065b358  build/eco2/rxe_top/6_final.gds
