signoff-2: make signoff from a clean checkout, both levels signed off
=====================================================================

A fresh clone of eb59f7d ran ``make signoff`` in one pass in 47 minutes at
6 threads. It rebuilt the tile, its views (one corner a session) and the
top from RTL to GDS, ran ``signoff run`` on the tile and then the top, and
ran every project check::

   SIGNOFF PASS rxe_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rxe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS sign-off rxe_tile
   PASS sign-off rxe_top
   FAIL flat timing
   PASS scan shift rxe_tile
   PASS scan shift rxe_top
   PASS four-state rxe_tile
   PASS four-state rxe_top
   PASS SLVT share rxe_tile
   PASS SLVT share rxe_top
   PASS floorplan rxe_tile
   PASS floorplan rxe_top

``lock`` is not applicable in a clone without the locked limits beside it;
CI and the working tree run it. The record check passed on both levels
against ``runs/signoff.csv``. The SDC sets no clock-path slew limit, so the
clock-path slew check does not apply.

.. list-table::
   :header-rows: 1

   * - Figure
     - rxe_tile
     - rxe_top
   * - Setup at SS, func
     - +60.6 ps
     - +8.3 ps
   * - Hold at FF, func
     - +10.4 ps
     - +4.9 ps
   * - Worst lane ready path at SS
     - n/a
     - +16.2 ps (lane 0)
   * - Static drop, worst rail
     - 0.41%
     - 1.83% (VDD; VSS 1.59%)
   * - Power on the workload
     - 47.0 mW
     - 220.6 mW
   * - Standard-cell area
     - 2,805 um2
     - 3,661 um2 (own logic)
   * - Wire length, router violations
     - 160,208 um, 0
     - 209,501 um, 0
   * - Clock-pin slew at TT, port skew
     - 24.6 ps, 8.8 ps
     - 23.2 ps, 14.4 ps
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 99.3%
   * - SLVT share
     - 0.19%
     - 9.2%

Flat timing across the hierarchy, with both netlists and each tile's SPEF
under its instance::

   flat-timing: SS func FAIL, negative setup slack, setup WNS -42.0 ps TNS -174.3 ps, hold WNS 18.9 ps
   flat-timing: SS shift PASS, setup WNS 102.8 ps TNS 0.0 ps, hold WNS 18.9 ps
   flat-timing: FF func PASS, setup WNS 46.1 ps TNS 0.0 ps, hold WNS 5.2 ps
   flat-timing: FF shift PASS, setup WNS 258.9 ps TNS 0.0 ps, hold WNS 5.2 ps

The miss is on the four lane ready paths alone, with the worst from
``nfa0_flow[0]`` to ``nfa0_in_ready``. In the flat netlist the port budgets
count from a register inside a tile (``u_tile3``), and this timer takes its
clock late at the input and early at the output::

   419.8  419.8   clock network delay (propagated)
   300.0  719.8 ^ input external delay
   ...
   362.3 1162.3   clock network delay (propagated)
   -42.0   slack (VIOLATED)

Sign-off counts a port budget from the mean arrival, midway between early
and late. Taken so at both ends, the path would read -42.0 + 57.5 = +15.5
ps, and sign-off reads +16.2 ps with the tiles as blocks. ``flat-2``
then counted port-to-port budgets so, and found the next path at -2.9 ps.
