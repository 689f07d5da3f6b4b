top-route-2: the top's scan restitched and its mesh doubled
===========================================================

The top at bdfb831 was rebuilt from the power grid to GDS on the same
routed tile as ``top-route-1``. Two faults of ``top-signoff-1`` called for
it: tile 0's scan inputs were not on the ports as the RTL has them, and the
static drop was over the top's share of 2.5%.

Scan
----

The top's flops had been stitched ahead of tile 0, so after synthesis tile
0's scan inputs hung on the last top flop of each chain::

   fail macros: 8 of 664 macro inputs differ (u_tile0/scan_in[0] to [7])

Chains 0 to 7 now pass tiles 0 to 3 first and the top's flops last. The
first build ordered the top's flops from north to south alone, and global
routing then stopped with two edges over capacity in the middle channel::

   Overflow: 2 tracks on 2 gcell edges
   net3110: load_slew3110/Y (160, 229) to u_ingress2.switch_stage_q[4]/SI (76, 229)

The channel between tiles 1 and 2 holds flops of several modules across
its whole width, and a chain sorted by height crossed it once for every
flop. The chains now snake through bands of six rows, as a tile's chains
do in bands of two. Global routing then had no overflow, and the wire
length fell from 224,196 to 208,970 um.

Power grid
----------

Sign-off draws each tile's current, 47 mW, at the middle of its M6 supply
pins, so nearly all of it came up the two M7 straps nearest the tile
column's centre line, 1.2 and 1.5 um away, through six V6 cuts at each
crossing. The worst nodes of ``top-signoff-1`` were the four tiles at
20.9 mV (2.99%), against 8 mV for the worst standard cell. VSS was worse
(3.47%) because the die holds 27 ground pads against 36 supply pads, and
they had 324 source points against 486.

A scratch run of the open analyzer on the power-stage database, with the
instance powers of ``top-signoff-1`` and its source points, gave these
figures before the layout was rebuilt:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M7, M8 and M9 every 10.8 um (``top-route-1``)
     - 2.98%
     - n/a
   * - All three every 5.4 um
     - 2.08%
     - 1.75%
   * - As above, with a supply and ground pair centred on the tile column
     - 1.83%
     - 1.59%
   * - As above, with M7 every 2.7 um
     - 1.59%
     - 1.36%

The third row was built: it keeps a quarter of M7's tracks for signals
over the tiles, where the last row would have taken nearly half. The pair's
offset is computed from the tile column in ``flow/top_pdn.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-1``
     - This run
   * - Setup at SS, func (sign-off)
     - +1.7 ps
     - +3.9 ps
   * - Hold at FF, func (sign-off)
     - +5.1 ps
     - +1.6 ps
   * - Worst lane ready path at SS (sign-off)
     - +12.5 ps
     - +15.3 ps
   * - Static drop, VDD and VSS (sign-off)
     - 2.99%, 3.47%
     - 1.83%, 1.59%
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
   * - Hold buffers
     - 1,690
     - 1,341
   * - Standard-cell area of the top's own logic
     - 3,704 um2
     - 3,650 um2
   * - Wire length
     - 224,196 um
     - 208,970 um

The flow's own timer reads the routed top at -34.2 ps, again only on the
four lane ready paths, for the reason given in ``top-route-1``. The
project's flat timing reads -40.7 ps at SS in func mode on the same paths,
and passes at FF and in shift mode. The scan shift simulation passes all 9
chains of the final netlist. Build time from the power grid to GDS: 6.6
minutes at 6 threads.
