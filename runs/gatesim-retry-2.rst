gatesim-retry-2: the listed gate-level item of B0's top, tried again
=====================================================================

``signoff run signoff/rxe_top_b0.toml --only gatesim -j 4`` (sign-off
1.6d, Verilator 5.046), in the working tree at 087ea42, on the working
build of B0 whose layouts are those of ``b0-2``, ``release-4`` and
``release-5``, on 2026-12-27 in 8 min 7 s. No file of the design, bench or
configuration had changed since ``release-5``. Excerpt of the run's output
(the pending reason is cut)::

   OPEN  gatesim      23 of 24 items passed, 487 s
           fail synth/test=review,cases=cases,eco: fails from seed1, seed2, seed3, ones:
           BENCH FAIL at 96123.892 ns: APB  read of 5480 got no apb_ready in 400 pclk cycles,
           after: [92036.2 ns] review: APB reset; see .../gatesim/synth/run.test=review,cases=cases,eco.seed1.log
           [open: tool: sign-off builds the bench for its gate-level runs in Verilator 5.046, ...]
   SIGNOFF PARTIAL rxe_top_b0 (not signed off): 0 passed; open: gatesim; not run: lock, design, ...

The other 23 items passed, as in ``gatesim-retry-1``. The item fails at the
same time with the same message as in ``b0-2``, ``release-4``,
``gatesim-retry-1`` and ``release-5``, so it stays on the pending list.
