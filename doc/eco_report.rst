ECO report
==========

The two late changes are applied to the routed tile as ECOs, one on top of
the other. Each starts from the previous revision's ``6_final.odb`` as
``make`` rebuilds it, and keeps its floorplan, pins, macros and clock tree.
The top changes only in its ``ID`` register, whose revision field reads 3 in
``eco1`` and 4 in ``eco2``. That change is an ECO on the previous revision's
routed top, in the same manner.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Revision
     - Starts from
     - Change
   * - ``eco1``
     - base tile
     - A unit whose high bound is 127 holds bit 63 while bytes keep
       matching (x{n,}). Bounds 64 to 126 still act as 63.
   * - ``eco2``
     - ``eco1`` tile
     - A sticky overrun flag in bit 9 of the tile status word, set when a
       live bit leaves a bounded unit that no unit above takes in a chain,
       and cleared by ``rst_n`` or by writing 1 to that bit.

The patches of each change (RTL, reference model, testbench and the
specification's text) are in ``eco/``, and ``eco/README.rst`` lists the make
targets. ``make eco REV=eco1`` synthesizes the patched RTL with the base's
script, copies only the cones of the changed registers into the start
database (register names match, gate and net names do not, and each reused
net is proved equal before it is kept), places the new cells beside their
fan-in and fan-out with every other cell locked, routes the changed nets
incrementally, repairs by sizing and buffering, fills and streams the GDS.

How it went
-----------

ECO 1 changes bit 63's next state in all 32 units. Its patch removed 38
gates and added 202 cells, where the plan expected about 130 gates. ECO 2
added one flop and 114 other cells, 32 of them inverters, where the plan
expected about 40 gates. Both stay within the 300-cell limit, no existing
cell moved, and the repair resized nothing.

The overrun flag of ``eco2`` (``u_cfg.overrun_flag``) is clocked from the
leaf net ``clknet_leaf_27_clk`` (buffer ``clkbuf_leaf_27_clk``) and joins
scan chain 4 at place 205, between ``u_unit_regs.g_unit[25].high_q[1]`` and
``u_unit_regs.g_unit[30].low_q[4]``, so tile chain 4 grows from 369 to 370
flops.

Tile
----

Figures from the ECO report script (``make eco-report``), which compares the
start and final DEFs, and from ``signoff run`` on each revision's
configuration, whose ``[frozen]`` table and goals measure the same counts,
in run ``eco-1``. The release run ``release-1`` rebuilt the same layouts from
a clean clone and passed every check of both revisions again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - ``eco1``
     - ``eco2``
   * - Cells in the start database
     -
     - 20,416
     - 20,580
   * - Cells added
     - at most 300
     - 202
     - 115
   * - Cells removed
     -
     - 38
     - 17
   * - Cells resized
     -
     - 0
     - 0
   * - Cells moved
     - at most 2% (408, 411)
     - 0
     - 0
   * - Nets rerouted
     -
     - 736
     - 509
   * - Setup at SS, before and after
     - at least 0
     - +60.6, +63.0 ps
     - +63.0, +58.4 ps
   * - Hold at FF, before and after
     - at least 0
     - +10.4, +10.4 ps
     - +10.4, +10.4 ps
   * - Registers
     -
     - 2,953
     - 2,954
   * - Equivalence with the patched RTL (``make eco-equiv``)
     - proved
     - equivalent
     - equivalent
   * - Sign-off (``signoff run signoff/rxe_tile_REV.toml``)
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS rxe_tile_eco1: 29 passed``
     - ``SIGNOFF PASS rxe_tile_eco2: 29 passed``

The sign-off tool's own equivalence checks agree: ``equiv`` proves the final
netlist equal to the revision's synthesized one and ``rtl`` proves it equal
to the patched RTL (2,953 and 2,954 registers, 67 outputs and 1,103 macro
inputs). The ``[frozen]`` tables keep ports, pins, pin order, outline,
placement and clock tree, and list only the removed gates and, in ``eco2``,
the new flop under ``except``. The equivalence target must refuse the start
layout's netlist against the patched RTL, and the ECO report must refuse a
copy with one macro moved. Both do.

Top
---

The top's change sets ``ID`` [7:0] from tie cells, so that firmware can
tell the revisions apart. In ``eco1`` each of the eight bits comes from a
tie cell of its own, with a tie cell of the other value placed beside it
as a spare, with a net of its own and no load. ``eco2`` then changes the field from 3 to
4 by metal alone: bits 0 and 1 move from their high tie cells to their low
spares, bit 2 from its low tie cell to its high spare, and no cell is
added, removed, resized or moved.

``make eco-top REV=eco1`` synthesizes the patched top with the base's
script and hands it with the start's routed netlist to
``scripts/eco_field.py``. The field's tie cells are free inputs to its
simulation and proofs. Only the eight read data registers
``u_cfg.response_data[7:0]`` change, each reading one tie cell. For each,
the solver finds the inputs under which the tie cell reaches the register,
here one cube of 19 register outputs (the access state, the launch and
request bits, a read and address 0). The script builds that select from
four existing nets with one ``AND4x1`` and an inverter, and puts one gate
between the register and its old next state: ``AO21x1`` (tie cell AND
select, OR old next state) for a bit that read 0 in the base, ``OA21x2``
for the bit that read 1. Either gate gives the right value for both values
of its tie cell, which is what makes the later change metal-only. Each
spare drives a net of its own with no load, so that it stays a cell of the
netlist. Every patched input is proved equal to the new netlist before the
patch is written. ``flow/eco.tcl`` then places the cells beside the registers with
every other cell locked, routes the changed nets incrementally and fills.
It runs no timing repair, because the top's limits allow no resized or moved
cell, and sign-off judges the result. In ``eco2`` the
script finds each changed bit's new tie cell among the spares and moves the
bit's gate input to the spare's net. The old cell keeps its net, now without
a load, as the bit's next spare. ``flow/eco.tcl`` routes those nets alone,
with fillers, placement and repair left untouched.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - ``eco1``
     - ``eco2``
   * - Cells in the start database
     -
     - 25,749
     - 25,775
   * - Cells added
     - at most 40, and 0 in ``eco2``
     - 26
     - 0
   * - Cells removed
     - 0 in ``eco2``
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     -
     - 38
     - 8
   * - Pins rewired
     -
     - 8
     - 3
   * - Setup at SS, before and after
     - at least 0
     - +7.3, +7.3 ps
     - +7.3, +7.3 ps
   * - Hold at FF, before and after
     - at least 0
     - +3.9, +3.9 ps
     - +3.9, +3.9 ps
   * - Equivalence with the patched top RTL (``make eco-top-equiv``)
     - proved
     - equivalent
     - equivalent

The 26 cells of ``eco1`` are the 16 tie cells, seven ``AO21x1``, one
``OA21x2``, the ``AND4x1`` select and its inverter. The counts come from
``make eco-top-report``, which compares the start and final DEFs and fails
on a moved tile or macro, and from the ``[frozen]`` tables and goals of
``signoff/rxe_top_eco1.toml`` and ``signoff/rxe_top_eco2.toml``, which keep
ports, pins, pin order, outline, placement and clock tree (and in ``eco2``
the base layers, fill included) with nothing under ``except``. The
equivalence target must refuse the start top's netlist against the patched
RTL, and does. Figures are from run ``eco-2``, and the release runs
``release-2`` and ``release-3`` judged both tops in full.

The spare tie cells sit in the top's east strip beside the read data
registers (x from about 182.7 to 193 um, y from about 226 to 231 um), each
about a micron from the tie cell that its bit uses, under the names
``u_cfg.u_revision.g_bit[B].u_high`` and ``u_cfg.u_revision.g_bit[B].u_low``.
A later stepping changes a bit by the same metal-only step: move the bit's
gate input (pin ``A1`` of its ``AO21x1`` or ``OA21x2``) to the spare's net.
Because either gate is right for both values of its tie cell, every value of
the field from 0 to 255 can be reached that way.

Release 2.0
-----------

Release 2.0 changed the RTL of every revision (the held request fields
without reset and the room turn), so its base tile and top are new layouts
from synthesis, and both ECOs were made again on them by the same scripts
and patches. The tile figures are from the release run ``release-9``, which
rebuilt every layout from a clean clone: the ECO reports that ``make
signoff`` writes, and sign-off's own figures under the release bars. The
room ranks then changed the top's RTL, so the tops were laid out again and
their ECOs made again in run ``fix-3``, which gives the top figures and
kept every tile layout byte for byte. The release run of 2.1
(``release-10``) rebuilt every layout from a clean clone with the ranks and
gave every figure of this table again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - ``eco1``
     - ``eco2``
   * - Tile: cells in the start database
     -
     - 20,242
     - 20,398
   * - Tile: cells added, removed
     - at most 300 added
     - 196, 40
     - 116, 16
   * - Tile: cells resized, moved
     - 0 resized; at most 2% moved (405, 408)
     - 0, 0
     - 0, 0
   * - Tile: nets rerouted
     -
     - 709
     - 482
   * - Tile: setup at SS, hold at FF (sign-off)
     - at least 0
     - +52.8, +9.1 ps
     - +53.0, +6.8 ps
   * - Top: cells in the start database
     -
     - 25,351
     - 25,377
   * - Top: cells added, removed, resized, moved
     - at most 40 added (``eco1``), none else
     - 26, 0, 0, 0
     - 0, 0, 0, 0
   * - Top: nets rerouted
     -
     - 38
     - 6
   * - Equivalence with the patched RTL, tile and top
     - proved
     - equivalent
     - equivalent
   * - Sign-off, tile and top
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 30 and 31 passed
     - ``SIGNOFF PASS``, 30 and 31 passed

The base tile's sign-off reads +50.3 ps of setup and +9.0 ps of hold in the
same run. The ``[frozen]`` tables list under ``except`` the 40 and 16 gates
that these ECOs remove from the new base, and in ``eco2`` the new flop.
