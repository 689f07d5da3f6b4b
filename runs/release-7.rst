release-7: release run of 2.0 on the mended RTL, failed
=======================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 86c86c2
beside the locked limits, started on 2026-12-28 at 03:28 UTC, ended with
rc=2 after 151 minutes. It rebuilt every level of every revision in about
20 minutes, and all sixteen final DEF and GDS files equal those of the
working tree's run ``fix-1`` byte for byte. The CI run of the same commit
(``.ci/run`` from a clean clone with an empty HOME, 682 s, rc=0) shared the
machine with its first 11 minutes. 70 of the summary's 78 entries passed:
every project check of every revision (15, 17, 17 and 21), and none of the
eight sign-offs.

Sign-off under the release bars::

   SIGNOFF FAIL rxe_tile (not signed off): 28 passed; failed: ir
   SIGNOFF FAIL rxe_tile_eco1 (not signed off): 28 passed; failed: frozen, ir
   SIGNOFF FAIL rxe_tile_eco2 (not signed off): 27 passed; failed: frozen, ir, record
   SIGNOFF FAIL rxe_tile_b0 (not signed off): 29 passed; failed: record
   SIGNOFF FAIL rxe_top (not signed off): 28 passed; failed: electrical, levels
   SIGNOFF FAIL rxe_top_eco1 (not signed off): 29 passed; failed: electrical, levels
   SIGNOFF FAIL rxe_top_eco2 (not signed off): 29 passed; failed: electrical, levels
   SIGNOFF FAIL rxe_top_b0 (not signed off): 30 passed; failed: levels

The failing items::

   fail drop/VDD: 0.52714 % (at most 0.5), 3.69 mV at clkbuf_0_clk (38.124, 51.57)    rxe_tile
   fail drop/VDD: 0.52657 % (at most 0.5), 3.69 mV at clkbuf_0_clk (38.124, 51.57)    rxe_tile_eco1
   fail drop/VDD: 0.52829 % (at most 0.5), 3.7 mV at clkbuf_0_clk (38.124, 51.57)     rxe_tile_eco2
   fail placement: 40 changes: _30406_ (removed), ...                                  rxe_tile_eco1 frozen
   fail synth_cells: 19124, recorded as 20408 (within 408)                             rxe_tile_eco2 record
   fail synth_cells: 19024, recorded as 20419 (within 408)                             rxe_tile_b0 record
   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn       rxe_top, rxe_top_eco1, rxe_top_eco2
   fail rxe_tile: build/signoff/rxe_tile/report.json says FAIL                         every top's levels

Diagnosis and what followed:

* The late tiles' frozen exceptions still named the cells that their ECOs
  had removed from release 1.1's base. The new ECOs remove 40 and 16 other
  cells. b174797 lists them, with eco2's new flag, and ``--only frozen``
  then passed on both tiles in the working tree.
* ``runs/signoff.csv`` had been renewed by partial runs that did not run the
  size check on the eco2 and B0 tiles, whose new netlists have 1,284 and
  1,395 fewer cells. b174797 records them.
* The tiles' static drop on VDD is 0.527% against the tile's 0.5% share.
  The worst node is the tile's clock root, a BUFx12 beside the west
  ``clk`` pin, at the west end of a row right of context macro 1's halo,
  with three hold buffers next to it. That row's rails are fed from one
  side. Release 1.1's tile read 0.41%. B0's tile, whose SRAMs draw less,
  reads 0.26% and passes. No fix was tried. The items stand in
  ``signoff/pending``.
* The tops' ``presetn`` meets its two reset synchronizer flops with no
  buffer between. ``buffer_ports`` puts one in at placement, and the setup
  repair of the same stage takes it out. In the working tree, a buffer put
  back after the repair was taken out again by the later repairs. One kept
  by a don't-touch changed the placement, and the top's global routing then
  overflowed. Neither change landed, and the items stand in
  ``signoff/pending``. B0's top keeps its port buffer.
* ``levels`` fails on a top whose tile's run says FAIL. With the tiles' items
  listed, the tile reads OPEN, and its top reads open with it.

Figures of the layouts, from this run's reports:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - base
     - ``eco1``
     - ``eco2``
     - B0
   * - Tile setup, hold at SS, FF (ps)
     - +90.0, +10.1
     - +93.9, +10.2
     - +80.3, +10.1
     - +47.0, +9.6
   * - Tile power (mW), IR drop
     - 46.92, 0.527%
     - 46.92, 0.527%
     - 46.93, 0.528%
     - 30.18, 0.263%
   * - Top setup, hold (ps)
     - +8.2, +5.4
     - +8.2, +5.4
     - +8.2, +5.4
     - +7.8, +1.8
   * - Top power (mW), IR drop
     - 220.55, 1.83%
     - 220.55, 1.83%
     - 220.57, 1.83%
     - 150.30, 1.18%
   * - Flat timing, SS setup and FF hold (ps)
     - +7.4, +6.1
     - PASS
     - +7.0, +6.1
     - +6.3, +0.7
   * - Coverage at the top, lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - Throughput, exit latency
     - 3,764, 7
     - 3,764, 7
     - 3,764, 7
     - 3,764, 7

The mutant check passed at both levels. Its survivors are the six that the
verification chapter argues: 12, 22, 23 and 109 (control) at the top, 22
being the acknowledge synchronizer's, and 9 and 12 at the tile.
``gatesim`` passed on every top, B0's synthesized top among them (24 of 24
items).
