Late changes
============

The two late changes of the counter tile are applied as ECOs to routed
databases, and the frozen RTL in ``rtl/`` stays as it is. The top changes
only in the revision field of its ``ID`` register, also as an ECO on its
routed database. Each revision keeps its patches in a folder of its own:

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Revision
     - Starts from
     - Change
   * - ``eco1``
     - ``build/rxe_tile/6_final.odb``, ``build/rxe_top/6_final.odb``
     - Unbounded repetition: a unit whose high bound is 127 holds bit 63
       while bytes keep matching. ``ID`` [7:0] reads 3, from tie cells
       with spares beside them.
   * - ``eco2``
     - ``build/eco1/rxe_tile/6_final.odb``, ``build/eco1/rxe_top/6_final.odb``
     - Overrun flag: bit 9 of the tile status word, set when a live bit
       leaves a bounded unit at the end of its chain, and cleared by reset
       or by writing a one to that bit. ``ID`` [7:0] reads 4, by metal
       alone.

Each folder holds ``rtl.patch`` and the matching patches of the testbench,
model and documents. A revision's sources are the frozen tree with the
patches of every revision up to it applied, in ``build/REV/src``.

Building a revision
-------------------

Run these from the repository root, with ``REV=eco1`` or ``REV=eco2``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Result
   * - ``make eco-src REV=eco1``
     - Patched sources, testbench, model and documents
   * - ``make eco-synth REV=eco1``
     - The patched RTL synthesized with the base's script and settings
   * - ``make eco REV=eco1``
     - Routed layout, GDS and the ECO report in ``build/eco1/rxe_tile``
   * - ``make eco-equiv REV=eco1``
     - Equivalence of the routed netlist with the patched RTL
   * - ``make eco-views REV=eco1``
     - Timing views and abstract of the revision's tile
   * - ``make eco-scan-shift REV=eco1``
     - Scan shift through the revision's chains
   * - ``make eco-top REV=eco1``
     - The revision's top: synthesis of the patched top, the field patch,
       the routed layout, GDS with the revision's tile and the ECO report,
       in ``build/eco1/rxe_top``
   * - ``make eco-top-equiv REV=eco1``
     - Equivalence of the routed top with the patched top RTL

``make eco REV=eco2`` builds ``eco1`` first. Content stamps keep each step
from running again while its inputs are unchanged.

How the ECO is made
-------------------

The patched RTL is synthesized in full, but only its changed logic enters
the layout. ``scripts/eco_patch.py`` simulates the start layout's netlist
and the new netlist with the same random values on registers, ports and
macro outputs, and takes each register, macro pin or port whose input
differs as changed. It copies the cone of each changed input from the new
netlist, and reuses a net of the layout wherever one carries the same
function. Every reused net and every endpoint found unchanged is proved with
an SMT solver, because random values can miss a difference behind a wide
decode. The gates that fed only the old inputs are swept.

``flow/eco.tcl`` takes the fillers out, locks every placed cell, applies the
patch, and legalizes the new cells beside their fan-in and fan-out. It then
destroys the wires of the touched nets, routes them incrementally, repairs
timing by sizing and buffering only, and fills the rows again. The top's ECO
skips that repair, because it may resize or move no cell, and its timing is
judged by sign-off. A new
register takes the clock leaf and scan enable of the nearest register on the
same clock, and is stitched into that register's chain just ahead of it.

The top's change is made by ``scripts/eco_field.py``. It treats the field's
tie cells as free inputs, finds with the solver the select under which each
tie cell reaches its register, builds the select from existing nets, and
puts one gate a bit between the register and its old next state, so that
either value of the tie cell is right. In ``eco2`` it moves each changed bit
to its spare, and ``flow/eco.tcl`` (with ``ECO_METAL_ONLY=1``) routes only
the rewired nets and keeps every cell and filler in place. The top's report
allows at most 40 added cells and no moved or resized cell in ``eco1``, and
no cell added, removed, resized or moved in ``eco2``.

``scripts/eco_report.py`` compares the start and final DEFs. It fails on a
moved macro, more than 300 cells added or more than 2% of the start's
instances moved.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tile figure
     - ``eco1``
     - ``eco2``
   * - Cells added (limit 300)
     - 202
     - 115
   * - Cells removed
     - 38
     - 17
   * - Cells resized
     - 0
     - 0
   * - Cells moved (limit 2%)
     - 0 of 20416
     - 0 of 20580
   * - Nets rerouted
     - 736
     - 509
   * - Setup slack at sign-off
     - 63.0 ps
     - 58.4 ps
   * - Hold slack at sign-off
     - 10.4 ps
     - 10.4 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - ``eco1``
     - ``eco2``
   * - Cells added (limit 40 in ``eco1``, 0 in ``eco2``)
     - 26
     - 0
   * - Cells removed, resized and moved (limit 0)
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     - 38
     - 8
   * - Setup and hold slack at sign-off
     - 7.3 ps, 3.9 ps
     - 7.3 ps, 3.9 ps

The tile figures are from runs ``eco-1`` and ``release-1``, the top figures
from run ``eco-2``, and ``doc/eco_report.rst`` gives each with its run.

The overrun flag register (``u_cfg.overrun_flag``) is clocked from the leaf
net ``clknet_leaf_27_clk`` of buffer ``clkbuf_leaf_27_clk``. It joins scan
chain 4 at place 205, between ``u_unit_regs.g_unit[25].high_q[1]`` and
``u_unit_regs.g_unit[30].low_q[4]``, so that chain grows from 369 to 370
flops and no longer inverts.

Stepping B0
-----------

``eco/b0`` holds the patches of stepping B0, a full layout rather than an
ECO: ``rtl.patch`` adds the macro clock gate wrapper
(``rtl/common/rxe_macro_clock_gate.sv``), gates the clock of every SRAM
wrapper but the flow directory's by the macro's enable, with ``scan_en`` as
its test enable, and sets ``ID`` [7:0] to 5; ``tb.patch`` and
``model.patch`` change only the expected ``ID`` value. B0's sources are the
frozen tree with the patches of ``eco1``, ``eco2`` and B0 applied, in
``build/b0/src`` (``make eco-src REV=b0``). B0 is then built from synthesis
by the base's stage scripts, with ``STEPPING=b0``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result
   * - ``make STEPPING=b0 DESIGN=rxe_tile final``
     - B0's tile, synthesized and laid out anew, in ``build/b0/rxe_tile``
   * - ``make STEPPING=b0 tile-views``
     - Timing views and abstract of B0's tile
   * - ``make STEPPING=b0 DESIGN=rxe_top final``
     - B0's top with B0's tile, in ``build/b0/rxe_top``
   * - ``make STEPPING=b0 handoff``
     - B0's hand-off views in ``build/handoff/b0``
   * - ``make eco-bench REV=b0``
     - B0's model checks and bench

B0's design files are ``designs/rxe_tile_b0.json`` and ``design_b0.json``,
its settings ``flow/rxe_tile_b0.cfg.tcl`` and ``flow/rxe_top_b0.cfg.tcl``,
read after the base's, and its sign-off configurations
``signoff/rxe_tile_b0.toml`` and ``signoff/rxe_top_b0.toml``. With
``STEPPING`` left empty every target builds the base, ``eco1`` and ``eco2``
as before.
