top-place-1: first floorplan and placement of the top
======================================================

The top at 3b87fc2 was synthesized with the four tiles as black boxes read
from the placed tile's timing view (an estimate with ideal clocks), and
placed with the tiles in one column (u_tile0 at the south, channels of
9.99 um), a west strip with the lane logic, the dispatcher and the two
directory macros, and an east strip with the APB side and the descriptor
queue macro. The core is 190.94 x 447.93 um and the die 199.58 x 456.57 um.
The top's own logic is 20,057 cells after synthesis, above the estimate of
about 16,000. The slot-to-entry maps alone hold 1,152 registers, which the
estimate left out.

First result and fix
--------------------

The lane ready paths from ``nfaL_flow`` to ``nfaL_in_ready`` missed by 21 to
46 ps at first. The cause was distance and cell choice, not logic depth
(four cells: XNOR2, AND4, AND4, AND3). The fixes were all in the layout: each
lane's accept register, lane enable and the gates of its ready output were
put in a placement region beside the lane's pins, the lane pins went to a
0.48 um pitch, cells that repair had moved out of the region were pulled back
and repaired again, and the region's cells were taken to SLVT last (about 38
cells a lane).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - in_ready slack, lanes 0 to 3 (ps)
     - -46 to -21
     - +4.2, +3.0, +5.6, +13.9
   * - Setup WNS at SS (ps)
     -
     - -31.1
   * - Setup TNS at SS (ps)
     -
     - -529.5
   * - Hold at SS, ideal clocks (ps)
     -
     - +12.7

The worst remaining path runs from a lane's tag port through the tag compare
and the directory arbitration to the directory macro's address, about 16
logic levels in 425 ps. The specification takes the directory address from
the port tag in the mismatch cycle, so this path has no spare cycle. It is
inside the -40 ps target at placement and is open for routing. SLVT is 9.0%
of the placed cells.
