tile-synth-1: first synthesis of the tile and the choice of UNITS
==================================================================

The tile's RTL at 8eb63ad was synthesized at the slow corner with registers
kept by name and polarity, LVT first and SLVT allowed, and the macros as
black boxes.

.. list-table::
   :header-rows: 1

   * - ``UNITS``
     - Cells
     - Registers
     - Standard-cell area (um2)
   * - 32
     - 19,138
     - 2,953
     - 2,451
   * - 24
     - 14,448
     -
     -

The specification estimates about 26,000 cells a tile. Both counts fall
below it, so ``UNITS`` stays at 32, the largest value allowed and the one
nearest the estimate. No logic was added to reach the estimate. The counts
include the five macros and the 32 clock gates. The synthesis log ends::

   cells 19138
   area 8864.775

(the area figure includes the macros).
