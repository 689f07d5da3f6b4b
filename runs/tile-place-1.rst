tile-place-1: first floorplan and placement of the tile
========================================================

The tile at 8eb63ad went through floorplan, power grid, scan swap (2,953
flops to SDFH), global placement, scan stitching (eight chains of 369 or 370
flops) and detailed placement with repair.

The floorplan was sized at 46% standard-cell utilization, but the stack of
two context macros with one halo between them (95.76 um) came out just taller
than the 1.3:1 outline (95.69 um), so the stack sets the height::

   floorplan: the macro stack sets the height (95.76 over 95.69 um)
   floorplan: core 123.98 x 95.85 um, die 128.30 x 100.17 um
   floorplan: utilization 46.9% of the free core

Placed timing at SS, with scan flops, clock gates, 5% OCV, 10% on the SRAMs
and 25 ps setup uncertainty, ideal clocks::

   worst slack max 61.52
   tns max 0.00
   worst slack min 11.63

The worst register path runs from the unit high-bound registers through the
window OR to the exit register. The one-cycle loop had over 500 ps of slack at
synthesis. A trial global route showed no overflow. The floorplan check
Design area after placement was 9,353 um2 with the macros' 6,576, so 2,778
um2 of standard cells. The floorplan check passed 20 items at the floorplan and 35 after placement, and its self-test
refused a floorplan with one context macro unmirrored.
