fix-3: the room ranks laid out and signed off
=============================================

The room ranks (e0009ee) change only the dispatcher, in the top. ``make
signoff SIGNOFF_FLAGS=--record`` in the working tree at e0009ee laid out the
base and B0 tops again from synthesis and made the late tops' ECOs again on
the new base top. Every tile layout stayed byte for byte that of the release
run ``release-9``, since the tiles' inputs did not change. The run signed
off all eight configurations and ran every project check of every revision,
and it recorded the new top figures in ``runs/signoff.csv``. It is a working
run, not a release run from a clean clone.

The ranks add 18 registers to the top (4,940 scan flops where 2.0 had
4,922): four claim bits, the twelve claim-order bits and eight rank bits,
less the turn's six.

Sign-off, as the run printed it::

   SIGNOFF PASS rxe_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rxe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rxe_tile_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rxe_tile_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

With ``--record`` the record check gives way to recording, so it reads
not applicable. All 78 entries of the summary passed: the eight sign-offs
and every project check of every revision (15, 17, 17 and 21). The run took
125 minutes.

Checksums of the new top layouts, as the run printed them::

   fe0138b736275a6693d8bb20c2bc6e332344c1f992577db5e9ca9f9480b93170  build/rxe_top/6_final.def
   54aed8b1e248d6d0906914c812308035d4208f30d20c54ded791a9fc144caf38  build/rxe_top/6_final.gds
   195cb2272917bfdcf05a42971782c172777385e11a0d294fd22eae624d8cfda8  build/eco1/rxe_top/6_final.def
   c80acf44b56fcc9131ff84be4e7df749aabdcf66809b69a40c563edb07dacdd4  build/eco1/rxe_top/6_final.gds
   36fcc701a303dcf517572fdf4acbc09f6989d254216c6b43ef5ecec52266ba19  build/eco2/rxe_top/6_final.def
   67117ef0839c5967eabec29c48cee1e588028c07e1c05b905e912b02f3aa46b7  build/eco2/rxe_top/6_final.gds
   17a4ff69447677f56474d537a2469bcafb6ea000bad0e02a1a749322241a11fb  build/b0/rxe_top/6_final.def
   114d3491578ccf7ae978d7972182966fe7e978c2bf9e01537cebc262055b66db  build/b0/rxe_top/6_final.gds

Figures of the tops, from this run's reports, against ``release-9``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - base
     - ``eco1``
     - ``eco2``
     - B0
   * - Top setup, hold (ps), ``release-9``
     - +13.4, +7.3
     - +13.8, +7.3
     - +13.8, +7.3
     - +7.8, +1.8
   * - Top setup, hold (ps), ``fix-3``
     - +6.5, +5.5
     - +6.5, +5.5
     - +6.5, +5.5
     - +9.3, +3.8
   * - Top power (mW), ``fix-3``
     - 220.60
     - 220.60
     - 220.61
     - 150.21
   * - Flat timing, SS setup and FF hold (ps), ``fix-3``
     - +5.4, +5.5
     - +2.7, +5.6
     - +5.5, +5.6
     - +8.4, +2.8
   * - Top cells at synthesis, ``fix-3``
     - 19,970
     - 20,054
     - 20,054
     - 20,127
   * - SLVT share at the top, ``fix-3``
     - 10.10%
     - 10.09%
     - 10.09%
     - 11.33%

Throughput stays at 3,764 bytes a kcycle and the exit latency at 7, and
coverage at 99.6% of lines and 99.4% of branches. The ECO reports give 26
and 0 cells added at the top, none removed, resized or moved, and the
tiles' 196 and 116 as in ``release-9``.

The bounded search of ``formal/room_bound`` on the new RTL, task ``apb``
(reads 25 cycles apart, bound 8), passed to its depth of 26 steps in 99
minutes (``DONE (PASS, rc=0)``), and task ``spacing12`` (reads 12 cycles
apart, bound 8) passed to the same depth in 121 minutes. Neither is a proof.
