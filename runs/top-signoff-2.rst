top-signoff-2: the top's whole sign-off after the restitching
=============================================================

``signoff run signoff/rxe_top.toml`` on the layout of ``top-route-2``
(configuration at bdfb831) ended::

   SIGNOFF FAIL rxe_top (not signed off): 26 passed; failed: equiv, rtl, ir, record

Every check of the design passed. The four failures were bookkeeping:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Report
     - Follow-up
   * - equiv, rtl
     - nothing fails under the pending rows ``rxe_top:equiv:macros``,
       ``rxe_top:rtl:macros`` and ``rxe_top:rtl:registers``: remove the rows
     - Rows removed. Tile 0's scan inputs are on the ports again, and the
       four dispatcher registers that were undecided are now proved.
   * - ir
     - nothing fails under the pending row ``rxe_top:ir``: 1.83% on VDD and
       1.59% on VSS (limit 2.5%)
     - Row removed.
   * - record
     - wire_length_um: 2.0897e+05, recorded as 2.242e+05
     - ``--only routing,slack,power,placement --record`` renewed the
       figures in ``runs/signoff.csv``.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at FF (func)
     - +3.9 ps, +1.6 ps
   * - Worst lane ready path at SS
     - +15.3 ps (lane 0)
   * - Static drop, VDD and VSS
     - 1.83%, 1.59%
   * - Power on the workload
     - 220.5 mW
   * - DRC, LVS
     - passed (the deck on 184 of the die's 920 windows)
   * - Mutants
     - passed (survivors: tile 2's exit register bit 1, the queue macro's
       write enable and the pending buffer's way field, each listed under
       Surviving mutants in the verification plan)

Total time 23 minutes, of which DRC took most.
