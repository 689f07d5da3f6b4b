tile-signoff-1: the tile's first whole sign-off
================================================

``signoff run signoff/rxe_tile.toml --record`` on the routed tile at b974e81
(the RTL of 3b87fc2) ended::

   SIGNOFF PASS rxe_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before it, on the same layout with the bench of 3086fca, had failed
three checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - Cause and fix
     - After
   * - mutants
     - 23 of 30 caught (bar 26)
     - only the workload run was listed in the design file; all eleven runs
       were listed
     - 28 of 30, 20 of 20
   * - gatesim
     - 0 of 2, from every start
     - the bench judged the exit port before reset had acted, and the
       reset synchronizers saw no falling edge at power-up; the bench now
       gives both resets a falling edge at power-up and judges the exit
       port from the first flush edge on
     - 22 of 22
   * - record
     - no row in ``runs/signoff.csv``
     - this run recorded one
     - recorded

.. list-table:: Figures of the passing run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func (and shift)
     - +60.6 ps (+9,260.6 ps)
   * - Hold at FF, both modes
     - +10.4 ps
   * - Clock latency at SS, skew, port-register skew
     - 199 ps, 17.5 ps, 8.8 ps
   * - Clock-pin slew at TT
     - 24.6 ps
   * - Static IR drop
     - 0.413% (2.9 mV), limit 0.5%
   * - Power on the workload
     - 47.0 mW, of which 44.5 mW is the macros' estimate
   * - Coverage, lines and branches
     - 100%, 100% (the tile's modules)
   * - Mutants, all and control logic
     - 93.3%, 100%
   * - Cells, registers, standard-cell area
     - 20,411 placed, 2,953, 2,805 um2
   * - Router violations, DRC markers judged
     - 0, 0 (13,531 markers in rules that stock blocks break too are not
       judged, as the tool states)

The DRC deck ran on 36 of the die's 143 windows, as the tool chose. LVS
traced the GDS's metal and vias to the cells' pins, since ASAP7 has no LVS
deck, and the macros are black boxes with their LEF pins. Figures through the
SRAMs rest on their typical-only views and are estimates.
