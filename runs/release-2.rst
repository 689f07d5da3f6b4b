release-2: the release run of release 1.1
=========================================

Release 1.1 gives each revision its own ``ID`` revision (2, 3 and 4). Its
run is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone placed
beside the locked limits. Two attempts were stopped before the third passed.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Attempt
     - Commit
     - Outcome
   * - 1
     - 38b2ba8
     - Stopped after the tile sign-offs. Both late tiles failed ``bench``,
       ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir`` with
       ``Cannot find file containing module: 'TIEHIx1_ASAP7_75t_L'``. The
       tile's bench holds the top's sources, and its design file did not
       name the new revision-field source, so the sign-off tool made no
       models for its tie cells. Fixed at b230d40.
   * - 2
     - b230d40
     - Stopped once ``rxe_top_eco1`` failed ``parasitics`` (8 of 26,486
       loaded nets, the tie cells' nets; see run ``eco-2``). All three tiles
       had passed. Fixed at a1b5391.
   * - 3
     - a1b5391
     - Six configurations ``SIGNOFF PASS``, 49 of 50 summary entries PASS in 103 minutes, and one entry lost to a race in the Makefile (below).

Third attempt
-------------

A fresh clone of a1b5391 ran ``make signoff SIGNOFF_FLAGS=--release`` in
one pass in 103 minutes. It rebuilt the tile and the top of the base from
RTL to GDS, built ``eco1`` and ``eco2`` by the ECO stage on the routed tiles
and tops, and judged the three revisions side by side with the release bars::

   SIGNOFF PASS rxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Of the 50 entries of the summary, 49 passed. The project checks gave::

   check: base layouts against runs/release-1.sha256      build/rxe_tile/6_final.def: OK, build/rxe_top/6_final.def: OK
   flat-timing: PASS at every corner and mode                                  (base, eco1, eco2)
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2953 flops     (base, eco1 tile)
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2954 flops     (eco2 tile)
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16720 flops    (base, eco1 top)
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16724 flops    (eco2 top)
   four-state: PASS, 4 control outputs known in 64 cycles after a 40.0 ns reset     (each tile)
   four-state: PASS, 11 control outputs known in 400 cycles after a 40.0 ns reset   (each top)
   slvt-share: PASS, 3142 of 25742 cells SLVT (12.21%, limit 32%)              (base top)
   slvt-share: PASS, 3142 of 25768 cells SLVT (12.19%, limit 32%)              (eco1, eco2 top)
   eco-report: PASS, 26 added (limit 40), 0 moved (limit 0), no macro moved    (eco1 top)
   eco-report: PASS, 0 added (limit 0), 0 moved (limit 0), no macro moved      (eco2 top)
   equiv: PASS, build/eco1/rxe_top/6_final.v equals the top RTL of eco1
   equiv: PASS, build/eco2/rxe_top/6_final.v equals the top RTL of eco2
   reset-view: PASS, the view changed only at pclk edges and by the third edge after rst_n, 96 times
   buffer-proof: PASS, proved with one read at a time, refuted with two back to back

The entry that failed is ``floorplan rxe_top eco2``, and its check never
ran. The three revisions' chains run side by side, and each check target
first reads the content stamps of the layouts it needs. Two chains wrote
the same temporary stamp file at once, and one of them lost it::

   mv: cannot stat 'build/rxe_tile/stamps/5_1_gplace.sha.new': No such file or directory

e0e835e gives each shell a stamp file of its own. Run alone afterwards in
the same clone (``make eco-top-check-floorplan REV=eco2``), the check passed
on the run's layout (``check: 42 passed, 0 failed``). It did not pass within
the one pass of the release run, so release 1.1's run is not complete in
that one entry.

``record`` passed on all six configurations against ``runs/signoff.csv``.
The base revision's final DEFs equal release 1.0's, byte for byte. Every
DEF of the run also equals the working tree's rebuild.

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
   * - Top static drop, worst rail
     - 1.83%
     - 1.83%
     - 1.83%
   * - Top power on the workload
     - 220.8 mW
     - 220.8 mW
     - 220.8 mW
   * - Top coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%
     - 99.6%, 99.4%
   * - Top cells added, removed, resized, moved (sign-off)
     - n/a
     - 26, 0, 0, 0
     - 0, 0, 0, 0

Checksums
---------

The run's final layouts, as ``make signoff`` printed them (``make
layout-sums``). The GDS files carry no time stamps from this release on, so
the next release can compare them too::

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
