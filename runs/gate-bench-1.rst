gate-bench-1: the gate-level bench on the released tops' synthesized netlists
==============================================================================

Run in the working tree at 4b8f4ca, on the synthesized tops of base, eco1
and eco2 that the working build holds (the netlists that sign-off's
gate-level runs name in ``files.synth`` of ``rxe_top``, ``rxe_top_eco1`` and
``rxe_top_eco2``). Each is the command that ``make signoff`` now runs for
that revision:

* base: ``make DESIGN=rxe_top gate-bench gate-bench-selftest
  GATE_BENCH_SRC=. GATE_BENCH_ECO=``
* eco1 and eco2: ``make DESIGN=rxe_top gate-bench gate-bench-selftest
  GATE_BENCH_SRC=build/REV/src GATE_BENCH_NETLIST=build/REV/rxe_top/1_synth.v
  TILE_JSON=designs/rxe_tile_REV.json CHECK_B=build/REV/rxe_top/scripts``

The bench is the revision's own (``tb/`` for the base, the patched tree's
for eco1 and eco2), run in the simulator four-state from unknown registers
with each tile as its RTL, so its nonblocking APB drives take effect after
every register on the ``pclk`` edge has sampled, as the standard orders.

Excerpts (``build/REV/rxe_top/scripts/gate_bench/review_x.log``)::

   base  [85326.4 ns] review: 2123 bytes, 2123 exits on time, 0 held back, 166 switches, 1414 transfers
         FIGURE exit_latency_cycles 7
         BENCH PASS
   eco1  [86960.4 ns] review: 2539 bytes, 2539 exits on time, 0 held back, 170 switches, 1434 transfers
         FIGURE exit_latency_cycles 7
         BENCH PASS
   eco2  [126323.0 ns] review: 5496 bytes, 5496 exits on time, 0 held back, 175 switches, 2065 transfers
         FIGURE exit_latency_cycles 7
         BENCH PASS

Each self-test ties the data input of ``u_apb.request`` low in a copy of the
netlist, and the bench refused each copy::

   BENCH FAIL at 4120.732 ns: APB write of 4000 got no apb_ready in 400 pclk cycles
   selftest: PASS, the bench refused the copy

So +test=review passes on all three released synthesized tops in the
standard's event order, not only in the order that Verilator chose in
sign-off's own runs (see ``gatesim-probe-2``). Only the start from unknown
registers was run, as for B0's stand-in; sign-off's three random starts and
all ones are Verilator's alone.
