tile-route-1: the tile's clock tree, routing and GDS
=====================================================

The tile at 1f70ad5 went from placement through the clock tree, repair,
global and detailed routing, fill and the GDS merge. The SRAMs' clock pins
were taken off the tree before it was built and hung on the root through
buffer chains that clock them about 30 ps ahead of the registers that feed
them (25 to 37 ps at FF on the extracted layout), so that their 50 ps input
hold needs no delay buffer on most of the 1,103 macro inputs.

Global routing started with 7,563 tracks of overflow and cleared after two
extra passes (the tightest spot 98% full). Detailed routing ended with no
violation after six passes. ``signoff run --only
slack,electrical,clocks,routing,placement,macros,grid`` and a separate
``--only drc,lvs`` passed on the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup at SS, func
     - WNS +60.6 ps, TNS 0
   * - Hold at FF, func
     - +10.4 ps
   * - Hold buffers at FF
     - 364 (200 after the tree, 163 after routing)
   * - Port-register skew
     - 8.8 ps (limit 40)
   * - Clock-pin slew at TT
     - 24.6 ps (limit 60)
   * - Router violations, opens, shorts
     - 0, 0, 0
   * - Placed cells, wire length
     - 20,411, 160,208 um
   * - Standard-cell area (no fill, decap or tap)
     - 2,805 um2

A first sign-off run left hold at FF at +1.9 ps. A repair on the extracted
wires after routing raised it to +10.4 ps for 163 buffers. A 20 ps margin
before routing was tried instead and cost 1,022 buffers, because the SRAM
inputs sit in the 10 to 20 ps band, so it was not kept. Not run here: the
bench on the netlist, equivalence, power and IR drop.
