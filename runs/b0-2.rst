b0-2: sign-off of stepping B0
=============================

Stepping B0's two configurations were signed off in the working tree of
7b94f9d and after, on the final layouts that run ``b0-1`` kept, each in a
whole ``signoff run --record`` of its own: ``rxe_tile_b0`` at 5 cores,
then ``rxe_top_b0`` at 5 cores once the tile's report stood beside it. The
project's entries of B0 in ``make signoff`` were run one by one with
``make STEPPING=b0`` on the same layouts. The configurations of the base,
``eco1`` and ``eco2`` were recorded again in runs of their own.

Tile
----

::

   SIGNOFF PASS rxe_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=20419 die_area_um2=12852 cell_area_um2=2839.1 power_mw=30.187
            setup_slack_ns=0.075844 hold_slack_ns=0.010732 ...

``power_mw`` is 30.19 against the goal of at most 36. Its ``ir`` drop is
0.26%, its ``mutants`` 93.3% (100% of the control mutants), its coverage 100%
of lines and branches through the bench at the top.

Top
---

::

   OPEN  gatesim      23 of 24 items passed
         fail synth/test=review,cases=cases,eco: fails from seed1, seed2, seed3, ones: BENCH FAIL at 96123.892 ns:
         APB  read of 5480 got no apb_ready in 400 pclk cycles, after: [92036.2 ns] review: APB reset [open: tool: ...]
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   figures: ... synth_cells=19688 die_area_um2=91124 cell_area_um2=3716.8 power_mw=150.32
            setup_slack_ns=0.015533 hold_slack_ns=0.005809 ...
   SIGNOFF OPEN rxe_top_b0 (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, faults, record

``power_mw`` is 150.32 against the goal of at most 170; the static drop is
1.18%, coverage 99.6% of lines and 99.4% of branches, mutants 93.3% (95% of
the control mutants). An earlier whole run of the same top had started
before the tile's report stood beside it, and failed ``power``, ``ir``,
``levels`` and ``goals`` for want of that report; it is not counted.

Project checks
--------------

All twenty project entries of B0 other than the check of the released
layouts passed, each with its self-test where it has one:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Entry
     - Result
   * - drop-in rxe_tile b0, rxe_top b0
     - 187 and 478 pins, 5 and 7 macros, 2 special nets and the bump
       sources as ``eco2``'s; the copy with one SRAM moved is refused
   * - gated SRAMs rxe_tile b0, rxe_top b0
     - 5 of 5 and 1 of 3 SRAMs behind their gates, the directory ways
       ungated as the settings list; the copy with the class table wired
       past its gate is refused
   * - floorplan rxe_tile b0, rxe_top b0
     - PASS; the tile's core held at 123.984 x 95.850 um, its utilization
       48.1% reported
   * - SLVT share rxe_tile b0, rxe_top b0
     - 0.41% (85 of 20,795 cells) and 10.09% (2,516 of 24,936)
   * - scan shift rxe_tile b0, rxe_top b0
     - 8 of 8 chains (2,954 flops) and 9 of 9 (16,724 flops)
   * - four-state rxe_tile b0, rxe_top b0
     - PASS
   * - clock figures rxe_tile b0, rxe_top b0
     - PASS, with the self-test; the figures are in the integration notes
   * - flat timing b0
     - PASS at every corner and mode: SS func +12.4 ps
       (``nfa3_exit_ready`` to ``u_egress3.exit_vector[23]``), FF hold
       +5.8 ps
   * - reset view b0, pending-buffer proof b0
     - PASS, on B0's sources
   * - gate-level bench rxe_top b0
     - ``+test=review`` on the synthesized top in the simulator, four-state
       from unknown registers: BENCH PASS; the copy with the APB request
       register's input tied low is refused
   * - released layouts as release 1.1
     - not run here: this working tree's base GDS files predate release
       1.1's, whose DEFs they match; the release run judges it

The gate-level item
-------------------

Sign-off's ``gatesim`` on ``rxe_top_b0`` failed one of its 24 items, the
synthesized netlist's ``+test=review``, from all four starts::

   fail synth/test=review,cases=cases,eco: fails from seed1, seed2, seed3, ones:
        BENCH FAIL at 96123.892 ns: APB  read of 5480 got no apb_ready in 400 pclk cycles

A copy of that run's Verilator build with a monitor of the APB side showed
``u_apb.state_q`` moving from IDLE to WAIT at the first edge after the APB
reset while ``u_apb.request``, which the same branch of the RTL sets, stayed
low, so the transfer waited for an acknowledge that could not come. The
request register's data input, as the run's own flattened netlist computes
it, is 1 in that state. The simulator ran that run's ``flat.sv`` and
``models.sv`` with the same bench and arguments to ``BENCH PASS``, and ran
the twelve tests of the bench on the synthesized netlist with the kit's cell
models to ``BENCH PASS`` each. The final netlist passes all twelve in
sign-off's own run, and ``equiv`` and ``rtl`` prove the netlists equal to the
RTL. The item stands in ``signoff/pending`` with a reason that starts with
``tool:``, and ``make STEPPING=b0 DESIGN=rxe_top gate-bench`` stands in for
it.

Record
------

``--record`` wrote B0's rows. The six released configurations were
recorded again with ``--only bench,size,placement,routing,constrained,
exceptions,slack,power --record``, which renews those checks' figures: the
base top's setup and hold slack now read 7.308 and 3.878 ps. At the tops
that run counted only the top's own power (32.96 mW), because a top counts
its tiles' power from their whole runs, which in this working tree predate
release 1.1's GDS files, so the three tops' power rows were put back to
release 1.0's record.

Rebuild and hand-off views
--------------------------

After the last change to B0's settings files (comments only, in b380587 and
before), ``make STEPPING=b0 handoff`` rebuilt B0's tile and top from the
floorplan at the pinned 6 threads, wrote their views of each corner and the
top's SDC of each mode, and gathered them in ``build/handoff/b0`` (tile:
GDS, LEF, netlist, Liberty and SPEF of SS, TT and FF; top: the same and
``rxe_top_func.sdc``, ``rxe_top_shift.sdc``), in 9 min 41 s. The four final
DEF and GDS files came out equal byte for byte to those signed off above::

   c0525d2344a0783b2d2161cc1b777200dae39873d876f79016283c46d04eb3f9  build/b0/rxe_tile/6_final.def
   ca6dc6872886c47894cb3168ab32b1ba05397e0153c34d8f70a903963743b799  build/b0/rxe_tile/6_final.gds
   cca8a84e30d3482d3f8ed310b4fd966aadefbd8492946baa7f9d039c0d68a38b  build/b0/rxe_top/6_final.def
   e7a3298c18f7ba0d7ac2286274631785eb313f4c5fea321717a91e163547b77e  build/b0/rxe_top/6_final.gds
