gate-bench-2: the gate-level bench from sign-off's starts
==========================================================

Run in the working tree with the Makefile and ``tools/sim.mk`` of 4c6252f,
on 2026-12-27, on the synthesized tops that the working build holds: base,
eco1 and eco2 (those of release 1.1, rebuilt byte for byte by ``release-5``)
and B0 (that of ``b0-2`` and ``release-5``). Each is the command that
``make signoff`` runs for that revision:

* base: ``make DESIGN=rxe_top gate-bench gate-bench-selftest
  GATE_BENCH_SRC=. GATE_BENCH_ECO=``
* eco1 and eco2: ``make DESIGN=rxe_top gate-bench gate-bench-selftest
  GATE_BENCH_SRC=build/REV/src GATE_BENCH_NETLIST=build/REV/rxe_top/1_synth.v
  TILE_JSON=designs/rxe_tile_REV.json CHECK_B=build/REV/rxe_top/scripts``
* B0: ``make STEPPING=b0 DESIGN=rxe_top gate-bench gate-bench-selftest``

Since 4c6252f the bench runs ``+test=review`` from five starts, at 4
simulator threads each: the simulator's four-state start from unknown
registers (``x``), then the three random starts (seeds 1 to 3) and the start
from all ones (``ones``) that sign-off's gate-level check uses. The two-state
starts are drawn over ``rxe_top`` and every instance in it, the tiles' RTL
and the SRAM models included; the bench itself keeps its four states. The
simulator calls its two-state mode a trial, and the four-state start is the
run to compare it against. ``make start-state`` shows on a small bench that
each of these starts reaches a register of the named module and a register
and a memory of an instance inside it, and its self-tests fail.

Three tops ran side by side (B0, eco1, eco2), then the base. Results, from
the ``gate-bench:`` lines of each log::

   base  x 8 s, 1 380 s, 2 382 s, 3 341 s, ones 443 s    2123 bytes, 2123 exits on time, each start
   eco1  x 6 s, 1 403 s, 2 441 s, 3 472 s, ones 449 s    2539 bytes, 2539 exits on time, each start
   eco2  x 9 s, 1 665 s, 2 683 s, 3 707 s, ones 648 s    5496 bytes, 5496 exits on time, each start
   b0    x 10 s, 1 655 s, 2 776 s, 3 697 s, ones 581 s   5496 bytes, 5496 exits on time, each start
   gate-bench: PASS, +test=review of build/b0/rxe_top/1_synth.v from starts x 1 2 3 ones

Every start of every top printed ``BENCH PASS`` and ``FIGURE
exit_latency_cycles 7``. Each self-test, from the ``x`` start, refused the
copy with the APB request register's data input tied low::

   BENCH FAIL at 4120.732 ns: APB write of 4000 got no apb_ready in 400 pclk cycles
   selftest: PASS, the bench refused the copy

The failure path of a two-state start was run once by hand: ``make
STEPPING=b0 DESIGN=rxe_top gate-bench`` on that same copy of B0's netlist,
from starts ``2`` and ``x``, with its own check folder. Both starts failed
with the message above, and the target ended ``gate-bench: FAIL`` with exit
2, after 28 min 11 s, since each run waits out the bench's watchdog.

So B0's synthesized top passes ``+test=review`` in the standard's event
order from each of the four starts from which sign-off's item fails in
Verilator, and the released tops pass it from the same starts. What this
run does not repeat: sign-off's starts also fill the bench's own
uninitialised variables and run it in two states; here the bench stays
four-state, and its variables start as the language gives them.
