top-signoff-1: the top's first whole sign-off
==============================================

``signoff run signoff/rxe_top.toml --record`` on the routed top of
``top-route-1`` (configuration at af5fbdc, RTL of 3b87fc2) ended::

   SIGNOFF FAIL rxe_top (not signed off): 24 passed; failed: equiv, rtl, structure, crossings, ir

Slack, clocks, electrical, routing, DRC, LVS, bench, gate-level runs,
coverage, mutants, power and the levels check passed. The failures and what
follows from each:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Report
     - Diagnosis and fix
   * - structure
     - 3 unread inputs not listed: apb_addr[0], apb_addr[1], apb_enable
     - Word registers ignore the byte address bits, and a transfer starts in
       its setup phase. Listed under ``[[allow]]`` with that reason;
       ``--only structure,crossings`` then passed 7 of 7.
   * - crossings
     - 91 crossings with no entry
     - The request and acknowledge synchronizers, the held request and
       response data, both reset synchronizers and the raw reset's path to
       each lane register were listed with their schemes; 8 of 8 passed.
   * - equiv, rtl
     - 8 of 664 macro inputs differ: u_tile0/scan_in[0] to [7]; rtl also
       leaves 4 of 4,909 registers of the dispatcher undecided
     - The top's scan flops were stitched ahead of tile 0, so tile 0's scan
       inputs moved from the ports to the last top flop of each chain after
       synthesis. Stitching the top's flops after tile 3 leaves tile 0 on
       the ports as the RTL has it. Open.
   * - ir
     - 2.99% on VDD and 3.47% on VSS (limit 2.5%), worst in tiles 0 and 1
     - The bumps stand 50 um apart a rail and the M7 joins to the tiles' M6
       pins are sparse. Open.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at FF
     - +1.7 ps, +5.1 ps
   * - Power on the workload
     - 220.5 mW
   * - Standard-cell area of the top's own logic, wire length
     - 3,704 um2, 224,200 um
   * - Mutants, all and control logic
     - passed (survivors: tile 2's exit hold path and the queue macro's
       write enable, both without an observable effect)

The project's own flat timing on the same layout reads -40.7 ps at SS func
on the lane ready paths, against +12.5 ps in sign-off's timer, because it
takes the port reference register's clock late at the input and early at the
output. Its row in ``signoff/pending`` says so.
