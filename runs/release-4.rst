release-4: the release run of 2.0, refused on one item
======================================================

A fresh clone of 8415b33, placed beside the locked limits, ran ``make
signoff SIGNOFF_FLAGS=--release`` at the pinned thread counts (6 for the
layout steps, 4 for equivalence, flat timing and simulation) on a machine
that ran nothing else. It took 150 minutes, and make ended on an error in
its last step, since the summary holds a failed entry. It rebuilt the base tile and top
from RTL to GDS, built ``eco1`` and ``eco2`` by the ECO stages on the routed
tiles and tops, built stepping B0 from synthesis beside them, and judged
the eight configurations under the release bars::

   SIGNOFF PASS rxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL rxe_top_b0 (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, faults

So release 2.0 is not made. ``rxe_top_b0`` fails one item of 24 in
``gatesim``, the one that ``signoff/pending`` lists with a reason that
starts with ``tool:``::

   synth/test=review,cases=cases,eco: fails from seed1, seed2, seed3, ones:
   BENCH FAIL at 96123.892 ns: APB  read of 5480 got no apb_ready in 400 pclk
   cycles, after: [92036.2 ns] review: APB reset

Under the release bars nothing may stand open, so the listed item counts as
a failure here, where the working tree's runs read ``SIGNOFF OPEN``. The
chapter on verification (Gate-level run of B0's synthesized top) gives the
cause, Verilator's order for the bench's nonblocking drives, and the check
that stands in.

Summary
-------

71 of the 72 entries passed: 16 for the base, 17 for ``eco1``, 17 for
``eco2`` and 21 of B0's 22, every project check among them; the one failed
entry is ``sign-off rxe_top b0``. From the project checks' own lines::

   check: released layouts against runs/release-3.sha256     the twelve files of base, eco1 and eco2: OK
   check: base layouts against runs/release-1.sha256         build/rxe_tile/6_final.def: OK, build/rxe_top/6_final.def: OK
   drop-in: PASS, outline, pins, macros and grid as the start                  (B0 tile and top against eco2's)
   PASS gates: 5 of 5 SRAMs behind their gates, 0 ungated as the settings list (B0 tile)
   PASS gates: 1 of 3 SRAMs behind their gates, 2 ungated as the settings list (B0 top)
   flat-timing: PASS at every corner and mode                                  (base, eco1, eco2, B0)
   flat-timing: SS func, worst setup 12.4 ps; FF func, worst hold 5.8 ps       (B0)
   scan-shift: PASS, 8 of 8 chains, 2954 flops; 9 of 9 chains, 16724 flops     (B0 tile, top)
   four-state: PASS, 4 control outputs in 64 cycles; 11 in 400 cycles         (B0 tile, top)
   slvt-share: PASS, 85 of 20795 cells SLVT (0.41%); 2516 of 24936 (10.09%)    (B0 tile, top)
   clock-figures: PASS, 32 figures a tile and 60 a top                         (each revision and B0)
   reset-view: PASS, the view changed only at pclk edges and by the third edge after rst_n, 96 times
   buffer-proof: PASS, proved with one read at a time, refuted with two back to back
   gate-bench: PASS, +test=review of build/b0/rxe_top/1_synth.v from unknown registers; its self-test refused the copy
   nba-edge: PASS, both registers took the drive one edge after it, as the standard orders; its self-test refused the blocking drive
   nba-edge: Verilator 5.046 reads: FAIL, 2 register samples out of the standard's order
   equiv: PASS, the final tile and top netlists of eco1 and of eco2 equal their RTL

``lock`` and ``record`` passed on all eight configurations, ``record``
against ``runs/signoff.csv``. Each selftest of the project checks refused
its bad copy.

Figures
-------

Every figure of base, ``eco1`` and ``eco2`` equals release 1.1's run
``release-3``, whose twelve final layouts this run rebuilt byte for byte.
B0's four final layouts equal those of run ``b0-2`` byte for byte, and so do
its figures: tile 30.19 mW, setup +75.8 ps, hold +10.7 ps, IR 0.26%; top
150.32 mW, setup +15.5 ps, hold +5.8 ps, IR 1.18% (worst rail), coverage
99.6% of lines and 99.4% of branches; throughput 3,764 bytes a kcycle and
exit latency 7 at both levels.

Record
------

A run with ``--release`` may not record. After it, in the same clone and
with its tile reports beside, ``signoff run --only power --record`` on each
released top renewed its power row: the base top's row moved from
220.494 mW (release 1.0's, before the top's RTL change) to 220.829 mW, and
``eco1``'s and ``eco2``'s stayed 220.834 and 220.849 mW. Every one of the
120 rows of ``runs/signoff.csv`` then lies within 0.1% of this run's
reports.

Checksums
---------

The sixteen final layouts, for the next release to compare::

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
   c0525d2344a0783b2d2161cc1b777200dae39873d876f79016283c46d04eb3f9  build/b0/rxe_tile/6_final.def
   ca6dc6872886c47894cb3168ab32b1ba05397e0153c34d8f70a903963743b799  build/b0/rxe_tile/6_final.gds
   cca8a84e30d3482d3f8ed310b4fd966aadefbd8492946baa7f9d039c0d68a38b  build/b0/rxe_top/6_final.def
   e7a3298c18f7ba0d7ac2286274631785eb313f4c5fea321717a91e163547b77e  build/b0/rxe_top/6_final.gds
