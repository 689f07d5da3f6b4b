ECO report
==========

The two late changes are applied to the routed tile as ECOs, one on top of
the other. Each starts from the previous revision's ``6_final.odb`` as
``make`` rebuilds it, and keeps its floorplan, pins, macros and clock tree.
The top is not changed by either: each revision's top is the base top's
routed layout with that revision's tile.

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

Neither change touches a top port, the read-back width or the top's logic,
so each revision's top keeps the base top's routed DEF byte for byte (``make
signoff`` compares them). Its GDS is merged again with the revision's tile,
and its timing uses the revision's tile views. Its ``[frozen]`` table keeps
the top's ports, netlist, logic and clock tree against the base netlist, and
its goals are that no cell is added, removed or resized.
