Runs
====

Each row is a run that decided something. The commit is the one whose RTL,
constraints and flow the run built. Slacks are in ps at SS (setup) and FF
(hold, routed runs) or SS (hold, placed runs with ideal clocks). Area is the
standard-cell area in um2, at the top of its own logic alone. Rows for both levels
give the tile's figure and then the top's. Figures that involve the SRAM macros rest on their
typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 9 8 12 8 9 8 8 7 9

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``tile-synth-1``
     - 8eb63ad
     - tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,451
   * - ``tile-place-1``
     - 8eb63ad
     - tile
     - placement
     - +61.5
     - 0
     - +11.6
     - n/a
     - n/a
     - 2,778
   * - ``top-place-1``
     - 3b87fc2
     - top
     - placement
     - -31.1
     - -529.5
     - +12.7
     - n/a
     - n/a
     - 4,558 (own)
   * - ``bench-1``
     - d6ae106
     - both
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``tile-route-1``
     - 1f70ad5
     - tile
     - GDS
     - +60.6
     - 0
     - +10.4
     - 0
     - 0
     - 2,805
   * - ``top-route-1``
     - e2d0b58
     - top
     - GDS
     - +1.7
     - 0
     - +5.1
     - 0
     - not run
     - 3,704 (own)
   * - ``tile-signoff-1``
     - b974e81
     - tile
     - sign-off PASS
     - +60.6
     - 0
     - +10.4
     - 0
     - 0
     - 2,805
   * - ``top-signoff-1``
     - af5fbdc
     - top
     - sign-off FAIL (5 checks)
     - +1.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,704 (own)
   * - ``top-route-2``
     - bdfb831
     - top
     - GDS
     - +3.9
     - 0
     - +1.6
     - 0
     - 0
     - 3,650 (own)
   * - ``top-signoff-2``
     - bdfb831
     - top
     - sign-off FAIL (4 checks, each on a pending row or record to clear)
     - +3.9
     - 0
     - +1.6
     - 0
     - 0
     - 3,650 (own)
   * - ``signoff-1``
     - 5f6f82a
     - both
     - make signoff: both levels PASS, 3 own checks FAIL
     - +60.6 / +3.9
     - 0
     - +10.4 / +1.6
     - 0
     - 0
     - 2,805 / 3,650
   * - ``signoff-2``
     - eb59f7d
     - both
     - make signoff: both levels PASS, flat timing FAIL
     - +60.6 / +8.3
     - 0
     - +10.4 / +4.9
     - 0
     - 0
     - 2,805 / 3,661
   * - ``flat-2``
     - 3410a53 (layout of eb59f7d)
     - both, flat
     - flat timing FAIL at SS func
     - -2.9
     - -37.4
     - +5.2
     - n/a
     - n/a
     - n/a
   * - ``top-route-3``
     - 64c6c57, 5d1fbb8
     - top
     - GDS, partial sign-off
     - +12.5, +7.3
     - 0
     - +5.6, +3.9
     - 0
     - n/a
     - n/a
   * - ``flat-3``
     - 64c6c57 (again at 5d1fbb8)
     - both, flat
     - flat timing PASS at every corner and mode
     - +4.0 (+6.1)
     - 0
     - +5.6 (+4.4)
     - n/a
     - n/a
     - n/a
   * - ``signoff-3``
     - e84b98d
     - both
     - make signoff: record FAIL at both levels (new figures), every other check PASS
     - +60.6 / +7.3
     - 0
     - +10.4 / +3.9
     - 0
     - 0
     - 2,805 / 3,756
   * - ``signoff-4``
     - 99a0be3
     - both
     - make signoff: both levels PASS, every project check PASS
     - +60.6 / +7.3
     - 0
     - +10.4 / +3.9
     - 0
     - 0
     - 2,805 / 3,756
   * - ``eco-1``
     - 6b396d3 to 88178b0
     - eco1, eco2
     - ECO layouts, sign-off --record of the four late configurations: PASS
     - +63.0, +58.4 / +7.3
     - 0
     - +10.4 / +3.9
     - 0
     - 0
     - 2,819, 2,828 / 3,756
   * - ``release-1``
     - 88178b0
     - all
     - make signoff --release: six configurations PASS, 39 of 39 entries PASS
     - as signoff-4, eco-1
     - 0
     - as signoff-4, eco-1
     - 0
     - 0
     - as signoff-4, eco-1
   * - ``eco-2``
     - 9cc1aa8 to 38b2ba8
     - top of eco1, eco2
     - revision field ECO on the routed tops, partial sign-off runs: PASS
     - +7.3 / +7.3
     - 0
     - +3.9 / +3.9
     - 0
     - 0
     - top +26 cells, +0 cells
   * - ``release-2``
     - a1b5391
     - all
     - make signoff --release: six configurations PASS, 49 of 50 entries PASS (one lost to a make race)
     - +60.6, +63.0, +58.4 / +7.3
     - 0
     - +10.4 / +3.9
     - 0
     - 0
     - 2,805, 2,819, 2,828 / 3,756, 3,758
   * - ``release-3``
     - 3d4e908
     - all
     - make signoff --release: six configurations PASS, 50 of 50 entries PASS in one pass; final layouts equal release-2's
     - +60.6, +63.0, +58.4 / +7.3
     - 0
     - +10.4 / +3.9
     - 0
     - 0
     - 2,805, 2,819, 2,828 / 3,756, 3,758
   * - ``b0-1``
     - eb5d451, 7dd3054
     - B0 tile, top
     - five tiles and four tops to GDS; tile 5 and top 4 kept
     - +75.8 / +15.5
     - 0
     - +10.7 / +5.8
     - 0 (tile 5)
     - 0
     - 2,839 / n/a
   * - ``b0-2``
     - 7b94f9d, 88626ca
     - B0 tile, top
     - whole sign-off with --record: tile SIGNOFF PASS, top SIGNOFF OPEN (one gate-level item, tool:); project checks PASS
     - +75.8 / +15.5
     - 0
     - +10.7 / +5.8
     - 0
     - 0
     - 2,839 / 3,717
   * - ``release-4``
     - 8415b33
     - all, B0
     - make signoff --release: seven configurations PASS, rxe_top_b0 FAIL on its listed gate-level item; 71 of 72 entries PASS; released layouts equal release-3's, B0's equal b0-2's
     - as release-3; B0 +75.8 / +15.5
     - 0
     - as release-3; B0 +10.7 / +5.8
     - 0
     - 0
     - as release-3; B0 2,839 / 3,717

   * - ``release-5``
     - 1f33497
     - all, B0
     - make signoff --release again, with the released tops' gate-level bench added: seven configurations PASS, rxe_top_b0 FAIL on its listed gate-level item; 74 of 75 entries PASS; all sixteen layouts equal release-4's
     - as release-4
     - 0
     - as release-4
     - 0
     - 0
     - as release-4
   * - ``release-6``
     - 4c6252f
     - all, B0
     - make signoff --release again, with the gate-level bench of the four synthesized tops from five starts and the start-state check: seven configurations PASS, rxe_top_b0 FAIL on its listed gate-level item; 75 of 76 entries PASS; all sixteen layouts equal release-5's
     - as release-5
     - 0
     - as release-5
     - 0
     - 0
     - as release-5
   * - ``fix-1``
     - 4efe598 to 4792b1f
     - all
     - GDS of every level and revision on the mended RTL, partial sign-off
     - tile +90.0, top +8.2
     - 0
     - tile +10.1, top +5.4
     - 0
     - 0
     - tile 2,800, top 3,731 (own)
   * - ``release-7``
     - 86c86c2
     - all, B0
     - make signoff --release of the layouts of fix-1: every configuration FAIL, on the tiles' IR drop, the released tops' presetn port buffer, the late tiles' frozen exceptions and two recorded cell counts
     - as fix-1
     - 0
     - as fix-1
     - 0
     - 0
     - as fix-1
   * - ``fix-2``
     - 8432fc0
     - tile, top, eco1, eco2
     - GDS of the released levels with the tile's rail ends blocked and the top's port buffers put back, whole sign-off with --record: all six PASS
     - tile +50.3, top +13.4
     - 0
     - tile +9.0, top +7.3
     - 0
     - 0
     - tile 2,798, top 3,729 (own)
   * - ``room-probe-1``
     - 94b13ab
     - dispatcher
     - bounded searches of the room turn's bound on the RTL (formal/room_bound): refuted at 12-cycle read spacing (a 12-cycle wait), no wait over 11 to depth 26 at 25-cycle spacing; the unbounded proofs gave no answer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release-8``
     - 94b13ab
     - all, B0
     - make signoff --release: all eight configurations SIGNOFF PASS, 78 of 78 entries PASS; every layout as fix-2's (B0's as fix-1's); reports not kept
     - as fix-2
     - 0
     - as fix-2
     - 0
     - 0
     - as fix-2
   * - ``release-9``
     - 4d71635
     - all, B0
     - make signoff --release again, reports kept: all eight configurations SIGNOFF PASS, 78 of 78 entries PASS; all sixteen layouts equal release-8's
     - tile +50.3, top +13.4
     - 0
     - tile +9.0, top +7.3
     - 0
     - 0
     - tile 2,798, top 3,729 (own)
   * - ``fix-3``
     - e0009ee
     - top, eco1, eco2, B0
     - GDS of the four tops with the room ranks, tiles unchanged; make signoff --record in the working tree: all eight configurations SIGNOFF PASS, every project check PASS
     - tile +50.3, top +6.5
     - 0
     - tile +9.0, top +5.5
     - 0
     - 0
     - tile 2,798, top 3,731 (own)
   * - ``release-10``
     - a5e64c2
     - all, B0
     - make signoff --release from a clean clone (release 2.1): all eight configurations SIGNOFF PASS, 78 of 78 entries PASS; tiles as release-9's, tops as fix-3's, byte for byte
     - tile +50.3, top +6.5
     - 0
     - tile +9.0, top +5.5
     - 0
     - 0
     - tile 2,798, top 3,731 (own)
   * - ``sram-timing-1``
     - a5e64c2
     - B0, both levels
     - timing report at B0's SRAMs on the final layouts of fix-3 (scripts/macro_clock_report.tcl): least input hold at the top's SRAMs +6.2 at FF, least input setup +17.4 at SS; the tile's figures as fix-1's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``room-proof-1``
     - a5e64c2
     - dispatcher
     - unbounded searches (PDR) of the ranks' bound on the RTL (formal/room_bound, prove_apb and prove_noread): no answer within four hours
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

The records of these runs are the ``.rst`` files beside this one.
