release-6: the release run of 2.0 with the gate-level bench from sign-off's starts
===================================================================================

A fresh clone of 4c6252f, placed beside the locked limits, ran ``make
signoff SIGNOFF_FLAGS=--release`` at the pinned thread counts (6 for the
layout steps, 4 for equivalence, flat timing and simulation) on 2026-12-27.
It took 190 minutes, and make ended on an error in its last step, since the
summary holds a failed entry. For 17 minutes of its third hour the machine also ran
one CI run of 82c3866. Since ``release-5`` the commits changed documents,
run records, the pending reason's text, ``tools/sim.mk`` and the Makefile:
the gate-level bench of each synthesized top now runs ``+test=review`` from
five starts, unknown registers and sign-off's three random starts and all
ones, and B0's list gains ``make start-state`` (4c6252f). No design file,
bench, setting or configuration changed. The eight configurations under the
release bars::

   SIGNOFF PASS rxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL rxe_top_b0 (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, faults

So release 2.0 is still not made. ``rxe_top_b0`` fails the same item of 24
in ``gatesim`` as in ``b0-2``, ``release-4``, ``gatesim-retry-1``,
``release-5`` and ``gatesim-retry-2``, the one that ``signoff/pending``
lists with a reason that starts with ``tool:``::

   FAIL  gatesim      23 of 24 items passed, 2560 s
   synth/test=review,cases=cases,eco: fails from seed1, seed2, seed3, ones:
   BENCH FAIL at 96123.892 ns: APB  read of 5480 got no apb_ready in 400 pclk
   cycles, after: [92036.2 ns] review: APB reset

Summary
-------

75 of the 76 entries passed: 17 for the base, 18 for ``eco1``, 18 for
``eco2`` and 22 of B0's 23, every project check among them; the one failed
entry is ``sign-off rxe_top b0``. The gate-level bench of the four
synthesized tops, in the simulator from five starts, gave::

   base
      gate-bench: start x: PASS in 6 s, 2123 bytes, 2123 exits on time
      gate-bench: start 1: PASS in 473 s, 2123 bytes, 2123 exits on time
      gate-bench: start 2: PASS in 378 s, 2123 bytes, 2123 exits on time
      gate-bench: start 3: PASS in 590 s, 2123 bytes, 2123 exits on time
      gate-bench: start ones: PASS in 431 s, 2123 bytes, 2123 exits on time
   eco1
      gate-bench: start x: PASS in 4 s, 2539 bytes, 2539 exits on time
      gate-bench: start 1: PASS in 474 s, 2539 bytes, 2539 exits on time
      gate-bench: start 2: PASS in 403 s, 2539 bytes, 2539 exits on time
      gate-bench: start 3: PASS in 406 s, 2539 bytes, 2539 exits on time
      gate-bench: start ones: PASS in 458 s, 2539 bytes, 2539 exits on time
   eco2
      gate-bench: start x: PASS in 10 s, 5496 bytes, 5496 exits on time
      gate-bench: start 1: PASS in 572 s, 5496 bytes, 5496 exits on time
      gate-bench: start 2: PASS in 589 s, 5496 bytes, 5496 exits on time
      gate-bench: start 3: PASS in 601 s, 5496 bytes, 5496 exits on time
      gate-bench: start ones: PASS in 609 s, 5496 bytes, 5496 exits on time
   b0
      gate-bench: start x: PASS in 6 s, 5496 bytes, 5496 exits on time
      gate-bench: start 1: PASS in 896 s, 5496 bytes, 5496 exits on time
      gate-bench: start 2: PASS in 567 s, 5496 bytes, 5496 exits on time
      gate-bench: start 3: PASS in 623 s, 5496 bytes, 5496 exits on time
      gate-bench: start ones: PASS in 563 s, 5496 bytes, 5496 exits on time
   gate-bench: PASS, +test=review of build/rxe_top/1_synth.v from starts x 1 2 3 ones         (and of eco1's, eco2's and B0's)
   selftest: PASS, the bench refused the copy                                                 (each of the four)

So B0's synthesized top passes in the simulator from each start from which
sign-off's item fails in Verilator. The new entry of B0's list gave::

   start-state: seeds 1 to 3 drew three different starts
   selftest: PASS, the check refused both

and the edge-order check read, as before::

   nba-edge: Verilator 5.046 reads: nba-edge: FAIL, 2 register samples out of the standard's order

``lock`` and ``record`` passed on all eight configurations, ``record``
against ``runs/signoff.csv``. Each selftest of the project checks refused
its bad copy.

Figures
-------

The sixteen final layouts equal ``release-5``'s byte for byte (the
checksums below), and so the twelve of base, ``eco1`` and ``eco2`` equal
release 1.1's (``release-3``). Of the eight reports' 754 figures, the 508
of slack, power, IR drop, shares, bytes, latency, area, cells, aspect, wire
and endpoints were compared with ``release-5``'s and are all equal; the
others, such as run times, were not compared, since ``release-5``'s clone
had been removed.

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
