release-10: release run of 2.1, passed, reports kept
====================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of a5e64c2
beside the locked limits, started on 2026-12-28 at 21:11 UTC, ended with
rc=0 after 119 minutes. a5e64c2 holds the room ranks of e0009ee; after
e0009ee it changes only run records and documents. The run rebuilt every
level of every revision and of B0 from RTL to GDS. All 78 entries of its
summary passed: the eight sign-offs under the release bars and every
project check of every revision (15, 17, 17 and 21), among them the record
check of each configuration against ``runs/signoff.csv``. Other work shared
the machine: a CI run in the first eleven minutes, the six report sessions
of ``sram-timing-1`` for about five minutes, and from the fifteenth minute
on two unbounded searches (PDR) of ``formal/room_bound``.

Sign-off under the release bars::

   SIGNOFF PASS rxe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Excerpt of the base's sign-off (``build/signoff/log_base.txt``, tile then
top, run times left out)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Project checks, as the logs print them (base unless named)::

   flat-timing: SS func PASS, setup WNS 5.4 ps TNS 0.0 ps, hold WNS 20.7 ps TNS 0.0 ps
   flat-timing: FF func PASS, setup WNS 85.9 ps TNS 0.0 ps, hold WNS 5.5 ps TNS 0.0 ps
   flat-timing: SS func PASS, setup WNS 8.4 ps TNS 0.0 ps, hold WNS 22.3 ps TNS 0.0 ps (b0)
   flat-timing: FF func PASS, setup WNS 79.0 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps (b0)
   scan-shift: PASS, 8 of 8 chains shifted the pattern through, 2953 flops
   scan-shift: PASS, 9 of 9 chains shifted the pattern through, 16752 flops
   slvt-share: PASS, 54 of 20237 cells SLVT (0.27%, limit 32%)
   slvt-share: PASS, 2560 of 25344 cells SLVT (10.10%, limit 32%)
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
     - +6.5, +5.5
     - +6.5, +5.5
     - +6.5, +5.5
     - +9.3, +3.8
   * - Top power (mW), IR drop
     - 220.60, 1.83%
     - 220.60, 1.83%
     - 220.61, 1.83%
     - 150.21, 1.18%
   * - Top cells after synthesis
     - 19,970
     - 20,054
     - 20,054
     - 20,127
   * - Coverage at the top, lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - Throughput (bytes a kcycle), exit latency (cycles)
     - 3,764, 7
     - 3,764, 7
     - 3,764, 7
     - 3,764, 7

Against the working build of run ``fix-3``, all 754 figures of the eight
sign-off reports (``report.json``) are equal but the eight RTL simulation
run times, the summaries list the same 78 results, the ECO reports and
rerouted-net lists of both late revisions at both levels are equal byte
for byte, and the integration notes' clock tables read the same from this
run's build (their generator's check mode). The logs differ from
``fix-3``'s only in paths, run times, the order in which parallel items
ended, and the record check, which ``fix-3`` made with ``--record``.

Checksums of the final layouts, as the run printed them. The tiles' equal
those of ``release-8`` and ``release-9``, the tops' those of ``fix-3``::

   5f9d06ac7831e5bb32721bf4fbcc0c7c18dec857c1bd6e66068372b78cd0cf74  build/rxe_tile/6_final.def
   79b80b94fcc40ba720e0a5bede7061daaa3466d61635d4715111242a21f8741d  build/rxe_tile/6_final.gds
   fe0138b736275a6693d8bb20c2bc6e332344c1f992577db5e9ca9f9480b93170  build/rxe_top/6_final.def
   54aed8b1e248d6d0906914c812308035d4208f30d20c54ded791a9fc144caf38  build/rxe_top/6_final.gds
   a3e1595a926d6334b99c03b1ce1cfee9d5eca9df3164b6292242ee470cac7fcc  build/eco1/rxe_tile/6_final.def
   e2ad0ace9cb184f266b2e926e21d120161397d8cb006952e8cc14b07beb44515  build/eco1/rxe_tile/6_final.gds
   195cb2272917bfdcf05a42971782c172777385e11a0d294fd22eae624d8cfda8  build/eco1/rxe_top/6_final.def
   c80acf44b56fcc9131ff84be4e7df749aabdcf66809b69a40c563edb07dacdd4  build/eco1/rxe_top/6_final.gds
   3c401d44cec4f47c1bd93fbe367d9bca655ae82e9886ed405fc6116ab54b1e84  build/eco2/rxe_tile/6_final.def
   7f13f56697905525aad0b3a8e9c6f83c15474581083b8a0330fb528d15aeb3bc  build/eco2/rxe_tile/6_final.gds
   36fcc701a303dcf517572fdf4acbc09f6989d254216c6b43ef5ecec52266ba19  build/eco2/rxe_top/6_final.def
   67117ef0839c5967eabec29c48cee1e588028c07e1c05b905e912b02f3aa46b7  build/eco2/rxe_top/6_final.gds
   a5a7f53558842089d448dd5177f183a7267bfbf479f437c8690363809f939168  build/b0/rxe_tile/6_final.def
   c9495091a98174b086d9febb9990aed0163ba378312cd4dc70284936cf13383a  build/b0/rxe_tile/6_final.gds
   17a4ff69447677f56474d537a2469bcafb6ea000bad0e02a1a749322241a11fb  build/b0/rxe_top/6_final.def
   114d3491578ccf7ae978d7972182966fe7e978c2bf9e01537cebc262055b66db  build/b0/rxe_top/6_final.gds
