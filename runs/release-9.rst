release-9: release run of 2.0, passed, reports kept
===================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 4d71635
beside the locked limits, started on 2026-12-28 at 15:32 UTC, ended with
rc=0 after 124 minutes. 4d71635 differs from 94b13ab, the commit of
``release-8``, only in the room-bound search (``formal/room_bound``), run
records and documents. The run rebuilt every level of every revision, and
its sixteen final DEF and GDS checksums equal those of ``release-8`` (listed
in ``release-8.rst``) one for one. All 78 entries of its summary passed:
the eight sign-offs and every project check of every revision (15, 17, 17
and 21). Its reports were kept, and the figures of the README's table, the
integration notes' clock tables and the specification's B0 power table
come from them.

Sign-off under the release bars::

   SIGNOFF PASS rxe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Excerpt of the base tile's sign-off (``build/signoff/log_base.txt``)::

   PASS  electrical   13 of 13 items passed, 354 s
   PASS  slack        36 of 36 items passed, 355 s
   PASS  power        3 of 3 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  drc          3 of 3 items passed, 1495 s
   PASS  gatesim      24 of 24 items passed, 1521 s
   PASS  mutants      2 of 2 items passed, 1680 s
   figures: ... power_mw=46.949 period_ns=0.8 setup_slack_ns=0.050299 hold_slack_ns=0.008976 ...

Project checks, as the logs print them (base unless named)::

   flat-timing: SS func PASS, setup WNS 12.6 ps TNS 0.0 ps, hold WNS 25.5 ps TNS 0.0 ps
   flat-timing: FF func PASS, setup WNS 83.3 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps
   flat-timing: SS func PASS, setup WNS 6.3 ps ... (b0)
   flat-timing: FF func PASS, ... hold WNS 0.7 ps TNS 0.0 ps (b0)
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2953 flops
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16734 flops
   slvt-share: PASS, 54 of 20237 cells SLVT (0.27%, limit 32%)
   slvt-share: PASS, 3130 of 25431 cells SLVT (12.31%, limit 32%)
   eco-report: PASS, 196 added (limit 300), 0 moved (limit 405), no macro moved     (tile eco1)
   eco-report: PASS, 26 added (limit 40), 0 moved (limit 0), no macro moved         (top eco1)
   eco-report: PASS, 116 added (limit 300), 0 moved (limit 408), no macro moved     (tile eco2)
   eco-report: PASS, 0 added (limit 0), 0 moved (limit 0), no macro moved           (top eco2)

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
     - +50.3, +9.0
     - +52.8, +9.1
     - +53.0, +6.8
     - +47.0, +9.6
   * - Tile power (mW), IR drop
     - 46.95, 0.413%
     - 46.95, 0.413%
     - 46.95, 0.413%
     - 30.18, 0.263%
   * - Top setup, hold (ps)
     - +13.4, +7.3
     - +13.8, +7.3
     - +13.8, +7.3
     - +7.8, +1.8
   * - Top power (mW), IR drop
     - 220.68, 1.83%
     - 220.69, 1.83%
     - 220.70, 1.83%
     - 150.30, 1.18%
   * - Flat timing, SS setup and FF hold (ps)
     - +12.6, +5.9
     - +8.6, +5.9
     - +8.9, +5.9
     - +6.3, +0.7
   * - SLVT share, tile and top
     - 0.27%, 12.3%
     - 0.27%, 12.3%
     - 0.27%, 12.3%
     - 1.06%, 14.2%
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

The mutant check passed at both levels of every revision. The base's
survivors are the six that the verification chapter argues: 9 and 12 at the
tile, 12, 22, 23 and 109 (control) at the top. ``gatesim`` passed 24 of 24
items in every configuration.
