Integration notes
=================

``rxe_top`` is one hardened block with four lanes toward the NFA match engine
on its west edge, an APB slave on its east edge, and clock, reset and scan
pins on its south edge. Its ports and registers are specified in
:doc:`interface`. These notes tell you what the chip must provide and what you
receive.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - What to provide
   * - ``clk``
     - 1.25 GHz in functional mode, 100 MHz during scan shift. The port
       budgets count from the mean clock arrival at the block's registers,
       which `Clock figures`_ gives for each corner. Balance the chip's tree
       to that point.
   * - ``pclk``
     - 100 MHz, with no phase relation to ``clk``.
   * - ``rst_n``
     - Core reset, active low, asynchronous. Hold it low for at least 40 ns
       with both clocks running, because the APB side learns of it through
       a synchronizer.
   * - ``presetn``
     - APB reset, active low, asynchronous. Hold it low for at least 20 ns
       with both clocks running.

The two resets need no order and can be applied alone or together. After
``rst_n`` the unit registers are zero and every unit is disabled, but the
class table keeps whatever it held, which is unknown after power-up. Before
you start traffic, write all 256 class words of each tile, then the unit
registers and ``LOG_MASK``. The first byte on each lane after ``rst_n`` starts
a flow switch whatever its tag.

Clock figures
-------------

Each clock has one tree at the top. The ``clk`` tree feeds the top's own
registers, the three SRAMs of the top and the ``clk`` pin of each tile, and
inside each tile a tree of its own feeds the tile's registers and its five
SRAMs. The ``pclk`` tree feeds only registers of the top. The tables give the
insertion delay from the clock port to the clock pins of the level's own
registers, as the minimum, mean and maximum over those registers. Skew is
the maximum less the minimum of these arrivals over every register of one
clock at one corner. It is the spread of the tree, not the skew between the
two ends of a path, and it holds no clock uncertainty.

The figures were timed with propagated clocks on the parasitics extracted
from each final layout, one corner to a session, and with an ideal edge at
the clock port, because the Liberty views are written without the port
driving cell. Add the delay of your own driver to them. Each arrival is
taken midway between the early and the late arrival under the 5% derate.
The two modes give the same figures, because they differ only in the period
of ``clk`` and in the value held on ``scan_en``, and neither changes a delay
in the tree.

An SRAM's offset is the arrival at its clock pin less the mean insertion of
the registers on its clock. A negative offset means that the SRAM is clocked
before those registers. The offsets rest on the macros' typical-only views,
so they are estimates.

.. list-table:: rxe_tile, clk from the tile's clk port
   :header-rows: 1
   :widths: 10 10 12 12 12 12 18 14

   * - Corner
     - Mode
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - ``fakeram7_64x256`` offset, 4 macros (ps)
     - ``fakeram7_256x32`` offset (ps)
   * - SS
     - ``func``
     - 163.2
     - 171.4
     - 181.2
     - 18.0
     - -63.4 to -43.1
     - -41.9
   * - SS
     - ``shift``
     - 163.2
     - 171.4
     - 181.2
     - 18.0
     - -63.4 to -43.1
     - -41.9
   * - FF
     - ``func``
     - 92.5
     - 101.2
     - 110.1
     - 17.7
     - -38.8 to -25.9
     - -24.7
   * - FF
     - ``shift``
     - 92.5
     - 101.2
     - 110.1
     - 17.7
     - -38.8 to -25.9
     - -24.7

At the top, the registers are those of the top alone. The tiles are hard
blocks there, so their registers are counted in the tile's table, and the
top gives the arrival at the ``clk`` pins of the four tiles instead. Add the
tile's insertion to that arrival to find the clock at a tile's registers.
At SS this gives 200.9 + 171.4 = 372.3 ps for the mean tile, against 381.5 ps
at the top's registers. The sum is an estimate, because the tile's figures
are timed with an ideal edge at its port, whereas the top's tree delivers a
slewed one.

.. list-table:: rxe_top, registers of the top
   :header-rows: 1
   :widths: 12 12 14 14 14 14 14

   * - Clock
     - Corner
     - Mode
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - ``func``
     - 376.3
     - 381.5
     - 393.4
     - 17.1
   * - ``clk``
     - SS
     - ``shift``
     - 376.3
     - 381.5
     - 393.4
     - 17.1
   * - ``clk``
     - FF
     - ``func``
     - 227.4
     - 234.0
     - 243.7
     - 16.3
   * - ``clk``
     - FF
     - ``shift``
     - 227.4
     - 234.0
     - 243.7
     - 16.3
   * - ``pclk``
     - SS
     - ``func``
     - 71.4
     - 74.7
     - 77.0
     - 5.6
   * - ``pclk``
     - SS
     - ``shift``
     - 71.4
     - 74.7
     - 77.0
     - 5.6
   * - ``pclk``
     - FF
     - ``func``
     - 42.5
     - 45.6
     - 47.9
     - 5.4
   * - ``pclk``
     - FF
     - ``shift``
     - 42.5
     - 45.6
     - 47.9
     - 5.4

.. list-table:: rxe_top, tile clock pins and SRAMs on clk
   :header-rows: 1
   :widths: 10 10 14 14 14 19 19

   * - Corner
     - Mode
     - Tile ``clk`` pin min (ps)
     - Tile ``clk`` pin mean (ps)
     - Tile ``clk`` pin max (ps)
     - ``fakeram_256x64`` offset, 2 macros (ps)
     - ``fakeram7_128x64`` offset (ps)
   * - SS
     - ``func``
     - 194.9
     - 200.9
     - 206.3
     - 53.3 to 56.0
     - -30.4
   * - SS
     - ``shift``
     - 194.9
     - 200.9
     - 206.3
     - 53.3 to 56.0
     - -30.4
   * - FF
     - ``func``
     - 126.2
     - 132.0
     - 137.0
     - 29.3 to 34.1
     - -16.2
   * - FF
     - ``shift``
     - 126.2
     - 132.0
     - 137.0
     - 29.3 to 34.1
     - -16.2

The directory SRAMs (``fakeram_256x64``) are clocked after the top's
registers on purpose, to give their address path from the lanes more time,
and hold repair pads the short paths into them.

The tables above are the base revision's. The late revisions keep the
base's trees. At the top every figure of ``eco1`` and ``eco2`` is within
0.1 ps of the base's. Inside the tile the ECO's new cells load a few
leaves, and the figures move by 1.0 ps at most:

.. list-table:: rxe_tile, clk in ``func`` by revision (ps)
   :header-rows: 1
   :widths: 12 10 13 13 13 13 26

   * - Revision
     - Corner
     - Min
     - Mean
     - Max
     - Skew
     - SRAM offsets (``64x256``, ``256x32``)
   * - base
     - SS
     - 163.2
     - 171.4
     - 181.2
     - 18.0
     - -63.4 to -43.1, -41.9
   * - ``eco1``
     - SS
     - 164.2
     - 171.6
     - 181.3
     - 17.1
     - -63.5 to -43.2, -42.0
   * - ``eco2``
     - SS
     - 164.2
     - 171.6
     - 181.4
     - 17.2
     - -63.6 to -43.3, -42.0
   * - base
     - FF
     - 92.5
     - 101.2
     - 110.1
     - 17.7
     - -38.8 to -25.9, -24.7
   * - ``eco1``
     - FF
     - 93.0
     - 101.3
     - 110.2
     - 17.2
     - -38.8 to -25.9, -24.7
   * - ``eco2``
     - FF
     - 93.0
     - 101.3
     - 110.2
     - 17.2
     - -38.9 to -26.0, -24.7

Every figure in these tables was measured by ``make clock-figures`` on the
final layouts of run ``fix-3``, which ``make signoff`` runs on both levels
of every revision. Its tile layouts are those of the release run
``release-9``, byte for byte, and its tops carry the room ranks.

Stepping B0 has trees of its own at both levels. Each SRAM but the
directory ways takes its clock from its own gate (``ICGx8DC_ASAP7_75t_L``),
and its offset is counted at the SRAM's pin, through the gate. The tile's
SRAMs keep the base's lead, the directory ways their lag and the queue its
lead. ``pclk`` reaches the top's registers about 9 ps earlier at SS than in
the base, which moves the APB side's port budgets with it:

.. list-table:: B0 against the base, ``func`` (ps)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Figure
     - Corner
     - base tile
     - B0 tile
     - base top
     - B0 top
   * - ``clk`` insertion min, mean, max
     - SS
     - 163.2, 171.4, 181.2
     - 161.2, 173.4, 190.1
     - 376.3, 381.5, 393.4
     - 398.1, 404.2, 419.9
   * - ``clk`` insertion min, mean, max
     - FF
     - 92.5, 101.2, 110.1
     - 91.6, 103.7, 119.8
     - 227.4, 234.0, 243.7
     - 245.5, 249.8, 263.0
   * - ``clk`` skew
     - SS, FF
     - 18.0, 17.7
     - 28.8, 28.3
     - 17.1, 16.3
     - 21.8, 17.5
   * - ``fakeram7_64x256`` offsets
     - SS
     - -63.4 to -43.1
     - -72.3 to -26.2
     -
     -
   * - ``fakeram7_64x256`` offsets
     - FF
     - -38.8 to -25.9
     - -37.1 to -12.7
     -
     -
   * - ``fakeram7_256x32`` offset
     - SS, FF
     - -41.9, -24.7
     - -48.8, -27.4
     -
     -
   * - ``fakeram_256x64`` offsets (ungated)
     - SS
     -
     -
     - 53.3 to 56.0
     - 46.7 to 49.3
   * - ``fakeram_256x64`` offsets (ungated)
     - FF
     -
     -
     - 29.3 to 34.1
     - 25.5 to 26.0
   * - ``fakeram7_128x64`` offset
     - SS, FF
     -
     -
     - -30.4, -16.2
     - -30.6, -15.4
   * - Tile ``clk`` pin mean
     - SS, FF
     -
     -
     - 200.9, 132.0
     - 207.9, 138.3
   * - ``pclk`` insertion mean
     - SS, FF
     -
     -
     - 74.7, 45.6
     - 66.2, 40.2

The ``shift`` figures equal the ``func`` ones in B0 too. The B0 figures are
from ``make STEPPING=b0 clock-figures`` on B0's final layouts of
``fix-3``, whose tile is that of ``fix-1``.
The slews at the SRAM clock pins behind their gates were not measured on
these layouts.

Lane handshake
--------------

A byte is taken at a ``clk`` edge at which ``nfaL_in_valid`` and
``nfaL_in_ready`` are both high. The engine must keep these rules.

* While ``nfaL_in_valid`` is high and ``nfaL_in_ready`` is low, hold
  ``nfaL_flow``, ``nfaL_byte`` and ``nfaL_entry`` stable. You may drop
  ``nfaL_in_valid`` at any time.
* ``nfaL_in_ready`` is combinational from ``nfaL_flow`` and does not look at
  ``nfaL_in_valid``. Drive ``nfaL_flow`` and ``nfaL_in_valid`` from
  registers, and never from ``nfaL_in_ready``, to avoid a loop through the
  block.
* Keep ``nfaL_exit_ready`` high. A drop is legal and loses nothing, but the
  lane then stops taking bytes until its egress queue has drained, which
  costs throughput.
* Expect ``nfaL_in_ready`` low for four cycles at each change of flow tag,
  and for one cycle when a tile needs a bubble for a class table access.
  With packets of a few bytes on all four lanes, switches can also wait for
  room in the directory's pending-update buffer. A switch then starts by the
  lane's eighth cycle of waiting, counted over the cycles in which it offers
  the new tag, so a lane that holds ``nfaL_in_valid`` and the tag starts
  within 8 cycles and has its first byte accepted within 13. A lane that
  drops ``nfaL_in_valid`` between offers keeps its count. The bound holds
  while register reads start as far apart as APB keeps them (the interface
  chapter, Flow directory, gives the condition).

.. list-table:: Port timing in functional mode
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay, min to max (ns)
     - Output delay, min to max (ns)
     - Environment
   * - ``nfa0_`` to ``nfa3_``
     - 0 to 0.3
     - 0 to 0.3
     - BUFx2 driver, 5 fF load
   * - ``apb_``
     - 0 to 4.5
     - 0 to 4.5
     - BUFx2 driver, 5 fF load

The block meets these budgets with the driver and load shown. The path from
``nfaL_flow`` to ``nfaL_in_ready`` is the tightest, with 167 ps inside the
block after derating, so keep the engine's side of both ends within its
300 ps.

APB
---

Every access crosses from ``pclk`` into ``clk`` and back, so it takes about
six ``pclk`` cycles, and ``apb_ready`` rises for one cycle at its end. A new
transfer can start as soon as the previous one ends. An access that starts
while the core is in reset ends with ``apb_slverr`` high and has no effect.
One that ``rst_n`` cuts off ends as the interface chapter's table of resets
gives. One that ``presetn`` cuts off may have been performed
once or not at all, and never twice. Class table writes and read-backs are allowed while
traffic runs, and each costs the lane of its tile at most one bubble. Write
the unit registers of a lane while it is idle.

A descriptor takes two reads (``DESC_LO``, then ``DESC_HI``), so firmware can
take at most about 8 million descriptors a second, far fewer than the
switches of a busy block. Set ``LOG_MASK`` to sample the kinds and lanes that
you need, and watch ``DROP_COUNT``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - West
     - Lanes 0 to 3 from south to north, lane 0 southmost, each beside its
       tile. Within a lane, from south to north: ``nfaL_in_valid``,
       ``nfaL_in_ready``, ``nfaL_flow``, ``nfaL_byte``, ``nfaL_entry``,
       ``nfaL_exit_valid``, ``nfaL_exit_ready``, ``nfaL_exit``. This is the
       engine's order, which is frozen.
   * - East
     - ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_addr``, ``apb_wdata``, ``apb_rdata``, ``apb_ready``,
       ``apb_slverr``
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

The pin shapes and positions are in the LEF view. The signal pins are on
horizontal layers on the west and east edges. The block routes signals on M1
to M7 and carries its power mesh on M8 and M9, so it leaves no layer free for
chip routing over it.

Scan
----

The block has nine chains. Chains 0 to 7 run on ``clk`` and pass the same
chain of tiles 0 to 3 and then the top's flops. Chain 8 runs on ``pclk``.
Shift at 100 MHz on both clocks with ``scan_en`` high, and hold ``scan_en``
low in functional mode. The two reset synchronizers are not on any chain,
so hold ``rst_n`` and ``presetn`` high during scan test to keep them
released. The two plain flops through which the ``pclk`` side reads
``rst_n`` are on chain 8.

Each scan flop inverts, so a chain with an odd number of inversions returns
its pattern complemented. Compare a flush against the parity below.

.. list-table:: Chains
   :header-rows: 1
   :widths: 10 10 40 20 20

   * - Chain
     - Clock
     - Path
     - Length
     - Output
   * - 0 to 6
     - ``clk``
     - chain k of tiles 0 to 3 (369 each), then 602 top flops
     - 2,078
     - true
   * - 7
     - ``clk``
     - chain 7 of tiles 0 to 3 (370 each), then 603 top flops
     - 2,083
     - complemented
   * - 8
     - ``pclk``
     - top
     - 88
     - true

The figures come from the scan shift simulation of the routed top
(``make DESIGN=rxe_top scan-shift``), which traces each chain in the final
netlist and shifts a pattern through it.

Power
-----

Connect the chip's bump array to the block's M8 and M9 mesh. The block has
one supply and one ground. The static drop is held to 3% of the supply on
each rail, shared as 2.5% in the top's mesh and 0.5% inside each tile, and it
is computed with each bump as a pad-sized group of source points on the
straps under it. Sign-off takes 16 um pads, 50 um apart on each rail, with
the ground pads half a pitch off the supply pads in both directions and the
array centred on the core (``signoff/rxe_top.power.toml``). Tell the block's
owners if your bump pitch or positions differ. The macros are estimated at 119 mW in
all (27 mW a tile and 11 mW at the top).

Stepping B0 draws less, because its SRAMs are clocked only in the cycles
in which they are enabled; the specification's chapter on B0 gives its power
against ``eco2``'s at both levels. Its grid and bump sources are those of
release 1.1, and its static drop is judged again at its own power.

Hand-off views
--------------

``make handoff`` builds the views of both levels of every revision under
``build/handoff/REVISION/``, one folder a level, and of stepping B0 under
``build/handoff/b0/``. Every layout of releases 2.0 and 2.1 keeps release
1.1's outline, pins, pin order, macro places and orientations, power grid
and bump sources, so each drops into the chip in the place of release 1.1's. The three
revisions and the stepping are:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Revision
     - Contents
   * - ``base``
     - The block as specified in :doc:`specification` and :doc:`interface`,
       with high bounds of 64 to 127 acting as 63. ``ID`` [7:0] reads 2.
   * - ``eco1``
     - The base with ECO 1: a unit whose high bound is 127 holds bit 63
       while bytes keep matching, which gives x{n,}. ``ID`` [7:0] reads 3,
       from tie cells that have spares beside them.
   * - ``eco2``
     - ``eco1`` with ECO 2: bit 9 of the tile status word is a sticky
       overrun flag, cleared by ``rst_n`` or by writing 1 to that bit.
       ``ID`` [7:0] reads 4, changed from 3 by metal alone.
   * - ``b0``
     - Stepping B0, a new layout of both levels with the function of
       ``eco2``: every SRAM clock but the two directory ways' is gated by
       its enable. ``ID`` [7:0] reads 5. Its outline, pins, pin order,
       macro places and orientations, power grid and bump sources are
       ``eco2``'s, which ``make STEPPING=b0 drop-in`` checks at both
       levels.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - The merged layout, tiles included
   * - LEF
     - Abstract with pins, obstructions and the supply pins on M9
   * - Liberty
     - One view a corner (SS, TT, FF), each written in a session with that
       corner alone
   * - Netlist
     - The final Verilog netlist with scan
   * - SPEF
     - Parasitics extracted from the final layout, one file a corner
   * - SDC
     - One file a mode (``func``, ``shift``) for the top, with the port
       budgets' reference registers resolved on the routed tree

The Liberty views are written from constraints without the port driving
cell, so the timing of your own driver is added at the chip. The tile's
views are the ones that the top is built with, and you need them only for
flat timing across the hierarchy.

The top's pins, outline, macros, clock tree and power grid are the same in
all three revisions, so its LEF does not change. Its netlist and GDS differ
in the revision field and in the tiles, and its Liberty, SPEF and SDC views
are written again with the tile views of the revision. The
resets, their minimum lengths (``rst_n`` 40 ns, ``presetn`` 20 ns), the pin
sides and the power grid with its connection points are as described above
in every revision.

.. list-table:: Scan chains that differ between revisions
   :header-rows: 1
   :widths: 14 86

   * - Revision
     - Chains
   * - ``base``, ``eco1``
     - As in the table of chains above.
   * - ``eco2``
     - Each tile's overrun flag (``u_cfg.overrun_flag``) joins chain 4 of its
       tile at place 205, between ``u_unit_regs.g_unit[25].high_q[1]`` and
       ``u_unit_regs.g_unit[30].low_q[4]``, so tile chain 4 has 370 flops
       and top chain 4 has 4 x 370 + 602 = 2,082. Every other chain is
       unchanged. The flag is clocked from the existing leaf net
       ``clknet_leaf_27_clk`` of the tile's tree.

The revision field ``ID`` [7:0] comes from eight tie cells of the top,
``u_cfg.u_revision.g_bit[B].u_high`` or ``.u_low`` for bit B, and the cell of
the other value stands beside each as a spare that drives a net of its own
with no load. They lie in the east strip next to the read data registers,
between about x = 182.7 and 193 um and y = 226 and 231 um. A later stepping
changes a bit by metal alone: move the bit's gate input (the ``A1`` pin of
its ``AO21x1`` or ``OA21x2``) to the spare's net. ``eco2`` did that for bits
0, 1 and 2, so in ``eco2`` the spares of those bits are the cells that
``eco1`` used.

In B0 the revision field comes from the same kind of tie cells, laid anew:
``u_cfg.u_revision.g_bit[B].u_high`` drives its bit's gate input for bits 0
and 2, ``.u_low`` for the others, and the cell of the other value stands as
the spare on a net with no load. The sixteen cells stand in the channel
between tiles 1 and 2, between about x = 142.7 and 185.1 um and y = 226.0
and 232.2 um (B0's final DEF of run ``b0-2``). A metal stepping of B0
changes a bit by moving that gate input (pin ``B2`` or ``C2`` of the bit's
gate) to the spare's net.

B0's scan chains are stitched anew on its placement, in the same order as
before: top chain k runs through chain k of tiles 0 to 3 and then through
the top's ``clk`` flops, and chain 8 holds the 88 ``pclk`` flops. In each
tile chains 3 and 7 hold 370 flops and the others 369, so the top's chains
0 to 7 hold 2,078, 2,079, 2,078, 2,083, 2,078, 2,079, 2,078 and 2,083 flops
(``scan_chains.json`` of run ``b0-2``).

Known limits and estimates, in every revision:

* The SRAM macros have typical timing views only, so every figure through
  them (the directory ways, the descriptor queue, the class table and the
  context store) is an estimate.
* In ``eco1`` and ``eco2`` a high bound of 127 on a unit whose chain bit is
  set keeps feeding ones into the unit above while bytes match, so set 127
  only on the last unit of a chain.
* Power figures rest on the top's workload run at TT and on the macros'
  estimated power.

Status
------

The sign-off status of each level and revision, with every open item and its
figure, is kept in the table of the README. Treat the views as preliminary
until that table shows both levels signed off in both revisions.
