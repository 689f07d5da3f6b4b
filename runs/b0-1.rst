b0-1: first builds of stepping B0
=================================

The builds of stepping B0 that decided its settings, in the working tree of
eb5d451 and 7dd3054, each with ``make STEPPING=b0`` at the pinned 6 threads
unless a line says otherwise. The builds marked as trials ran at 4 threads
in copies of the tree, and only their settings were kept.

Before the change
-----------------

The base tile's sign-off report, whose figures ``runs/signoff.csv`` records
for ``rxe_tile`` (``power_mw`` 46.97, ``macro_power_mw`` 44.46), and its
``power/instances.tsv`` were read first. Each of the five macros draws
3.36 mW of internal power and 0.13 mW of leakage, 17.46 mW in all; the
fixed estimates of the limits add 27 mW; the clock tree, registers and
logic draw 0.99, 1.49 and 0.03 mW. At the top each of the three macros
draws the same 3.49 mW.

Checks first
------------

B0's model and bench patches change only the expected ``ID`` value, in
``tb/rxe_top_tb.sv`` and in the bench's reference ``tb/rxe_ref.sv``. On
``eco2``'s sources the B0 model check failed on one mismatch::

     FAIL  ID
   model check failed: 1 mismatches

and ``signoff run --only bench`` with B0's bench on ``eco2``'s RTL failed
on the register read alone::

   FAIL  bench        15 of 16 items passed
         fail run/test=regmap: BENCH FAIL at 162.642 ns: ID at 0000 reads 52582004, expected 52582005 under mask ffffffff

The first bench patch changed ``ID_VALUE`` only; the first tile sign-off
then failed the reset test's read of ``ID`` against the reference, and the
patch now changes ``tb/rxe_ref.sv`` too. With both, ``make eco-bench
REV=b0`` passes (15 of 15, 3,764 bytes a kcycle, latency 7).

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Build
     - Settings
     - Result
   * - tile 1
     - gate cell opened to the resizer, gates hung through a buffer
     - SRAM leads at FF 13.3 to 27.9 ps, short of the 30 ps target; stopped
       after the clock tree
   * - tile 2
     - as tile 1, and a gate's clock pin may hang with no buffer
     - leads 28.7 to 41.4 ps at FF; routed, flow +50.6 / +9.7 ps; sign-off
       hold -0.3 ps at FF on ``cfg_addr[5]`` to ``u_cfg.address_held[5]``;
       all 32 array gates resized to ``ICGx8DC``; power 30.24 mW
   * - tile 3
     - gate cell opened in LVT only, input hold guard 12 ps
     - array gates resized again; global route overflow, 5 tracks
   * - tile 4
     - resizer keeps the base's don't-use list, guard 12 ps
     - global route overflow, 2 tracks on two edges at (67.8 to 68.4,
       50.7 to 53.0) um, both with free tracks
   * - tile 5
     - as tile 4, global-route derate 0.2
     - routed with no overflow; flow +72.9 / +8.5 ps; ``signoff run --only
       slack,electrical``: setup +75.8 ps, hold +10.7 ps; array gates
       ``ICGx1``; leads 27.3 to 36.1 ps at FF; no hold buffer on an SRAM
       input (9 in ``eco2``'s tile)

The reference register of the port budgets explains tile 2's hold miss: the
stages that time SS and FF at once pick one register over both corners,
whose clock at FF came 110.2 ps after the port, where sign-off, at FF
alone, picks one at 100.3 ps. The input paths were thus repaired against a
clock 10 ps later than sign-off's, and the guard of 12 ps makes up for it
in those stages only. Tile 5 is B0's tile.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Build
     - Settings
     - Result
   * - top 1 (on tile 2)
     - base's top settings
     - placement -29.1 ps; 161 ends missing after the tree repair, worst
       ``rst_n`` to ``nfa3_in_ready``; ``--only slack,electrical``: setup
       -38.4 ps (``rst_n`` to ``nfa3_in_ready``, 30 buffers in series up
       the west edge) and -26.5 ps in the slot allocator, 59 ends; no
       buffer at ``nfa3_in_valid``
   * - trial 1 (on tile 2)
     - repair past the worst end, a buffer at every port
     - placement +1.8 ps; setup +10.6 ps, hold +5.9 ps
   * - trial 2 (on tile 2)
     - as trial 1, the router's high optimization effort
     - placement -22.2 ps; stopped
   * - synthesis at high effort
     - synthesis of the top at high effort
     - effort 3 rated 0.9% worse than the default and the default's netlist
       stood; not kept
   * - top 2 (on tile 5)
     - as trial 1
     - setup +4.7 ps, hold +5.8 ps; flat timing at SS -2.9 ps,
       ``nfa3_exit_ready`` to ``u_egress3.exit_vector[25]``, through a hold
       buffer, with the capture register clocked 50 ps before the budget's
       reference
   * - top 3 (on tile 5)
     - as top 2, setup margins 20 ps after the tree and after routing
     - flat timing passes (+17.0 ps); sign-off hold -5.9 ps at FF, 20 ends
   * - top 4 (on tile 5)
     - as top 3, and hold repair keeps 40 ps of setup (20 in the base)
     - setup +15.5 ps, hold +5.8 ps; flat timing passes (SS +12.4 ps, FF
       hold +5.8 ps)

Top 4 is B0's top. Tops 3 and 4 ran in copies of the tree at the pinned 6
threads, and top 4's database was taken into the working tree with the
same settings.

The base unchanged
------------------

The clock-tree stage was run with the scripts of 7dd3054 and with those
before it on the base's placed tile and top: the two runs wrote the same
``6_cts.odb`` and ``6_cts.def`` byte for byte at each level.
