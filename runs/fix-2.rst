fix-2: the tile's rail ends and the top's port buffers
======================================================

``release-7`` failed the base, ``eco1`` and ``eco2`` tiles on their static
drop on VDD (0.527% against 0.5%) and the same revisions' tops on a port
without a buffer (``presetn``). Both were mended in the flow at 8432fc0, and
every released layout was made again in the working tree: the base tile and
top from synthesis, and the ``eco1`` and ``eco2`` tiles and tops as ECOs on
the new base, by the same scripts. B0 keeps its rail ends; its tile and top
were built again with the new scripts and equal ``release-7``'s byte for
byte (sha256 of both DEFs and GDSs).

Static drop of the tile
-----------------------

In ``release-7`` the worst cell on VDD was the tile's clock root,
``clkbuf_0_clk``, a BUFx12 at (38.124, 51.57) um::

   clkbuf_0_clk,VDD,M1,38.1240,51.5700,0.696310
   hold1397,VDD,M1,38.1510,51.5700,0.696310
   hold1536,VDD,M1,37.8270,51.5700,0.696348

The west context macros reach the tile's west edge, so every west pin's
wire crosses them, and the clock root, the input buffers and the hold
buffers of the west ports land at the rows' west ends, beside the macros'
halos at x = 37.57 um. The rails there are fed from one side only: the first
M5 straps stand at 40.2 um (VSS) and 40.39 um (VDD), 2.6 um away. By region
of the tile, the worst drop on VDD in ``release-7`` was 0.527% at those row
ends, 0.41% at the class table's own pins, 0.27% east of the class table,
0.25% at the east context macros' rows and 0.19% west of the class table.

Since 8432fc0 the power grid stage blocks placement on each rail end that
stops at a macro's halo more than ``pdn(row_end_reach)`` = 2.4 um from the
nearest M5 strap, from the halo to that strap, row by row around the end
caps. In the tile that is the two west context macros::

   pdn: cells kept off 2.630 um of rail ends beside u_context.g_macro\[0\].u_context_ram.u_macro, 37.570 to 40.200 um, in 181 pieces
   pdn: cells kept off 2.630 um of rail ends beside u_context.g_macro\[1\].u_context_ram.u_macro, 37.570 to 40.200 um, in 181 pieces

A first try with a reach of 2.0 um also blocked the rows east of the class
table (2.03 um from their strap, 0.27% in ``release-7``), and a blockage over
the end caps stopped the placement check (DPL-0033); neither was kept.

Port buffers of the top
-----------------------

``buffer_ports`` gives every port a buffer before placement (288 inputs
and 179 outputs in the base top), and the setup repairs take out buffers
where that shortens a path (437 in the base top's first repair). Since
8432fc0 the stage after the clock tree's hold repair puts back a buffer on
every input port whose net meets a cell other than a buffer, with the cell
that buffers most other inputs, beside the port's pin, and no later stage
repairs. In the new base top the repairs kept ``presetn``'s buffer and
took out ``nfa0_in_valid``'s::

   repair: nfa0_in_valid meets logic with no buffer; put in port_buffer7269 (BUFx2_ASAP7_75t_L)
   repair: 1 port buffers put back

The base tile and B0's two levels needed none. The line that counted hold
buffers after it also counted the port buffer (1,232 where the repair
inserted 1,231); the count leaves port buffers out since the commit that
records this run, which changes no layout.

Results
-------

The flow's own timer read the new base top at -28.6 ps after routing, on
``nfa1_flow[0]`` to ``nfa1_in_ready``, as pessimistic as before (-14.0 ps
in ``release-7``, whose sign-off read +8.2 ps). The tile's tree gave its
``u_cfg`` read path 37 ps of skew against it, so the tile's routed setup
slack fell from +79.6 to +36.3 ps in the flow.

ECO reports of the new layouts::

   eco1 tile: eco-report: PASS, 196 added (limit 300), 0 moved (limit 405), no macro moved
   eco1 top:  eco-report: PASS, 26 added (limit 40), 0 moved (limit 0), no macro moved
   eco2 tile: eco-report: PASS, 116 added (limit 300), 0 moved (limit 408), no macro moved
   eco2 top:  eco-report: PASS, 0 added (limit 0), 0 moved (limit 0), no macro moved

The ``eco2`` tile's ECO removed ``_29204_`` and ``_29220_`` from the new
base where ``release-7``'s removed ``remap1040`` and ``remap1041``, so its
first sign-off failed ``frozen``::

   fail placement: 2 changes: _29204_ (removed), _29220_ (removed)
   fail listed: 2 frozen.except names that match no change: remap1040, remap1041

Its ``frozen.except`` list now names the 16 cells of the ECO's own report
and the new register, and its second run passed.

Whole sign-off of the six released configurations with ``signoff run
--record``, one at a time for each tile and then its top, in the working
tree (each top's ``levels`` reads its tile's report)::

   rxe_tile       SIGNOFF PASS  28 passed  setup_slack_ns=0.050299 hold_slack_ns=0.008976 power_mw=46.949 VDD drop 0.411%
   rxe_tile_eco1  SIGNOFF PASS  29 passed  setup_slack_ns=0.052849 hold_slack_ns=0.009057 power_mw=46.95  VDD drop 0.411%
   rxe_tile_eco2  SIGNOFF PASS  29 passed  setup_slack_ns=0.052963 hold_slack_ns=0.006808 power_mw=46.953 VDD drop 0.411%
   rxe_top        SIGNOFF PASS  29 passed  setup_slack_ns=0.01338  hold_slack_ns=0.007339 power_mw=220.68 VDD drop 1.832%
   rxe_top_eco1   SIGNOFF PASS  30 passed  setup_slack_ns=0.013777 hold_slack_ns=0.007338 power_mw=220.69 VDD drop 1.832%
   rxe_top_eco2   SIGNOFF PASS  30 passed  setup_slack_ns=0.013777 hold_slack_ns=0.007338 power_mw=220.7  VDD drop 1.832%

Each tile's worst drop is now at the class table's own pins (2.88 mV on
VDD, 0.413% on VSS), as in release 1.1's tile, and each top's port-buffer
item reads "0 ports meet logic with no buffer or pad between". With the six
rows of ``release-7`` gone, ``signoff/pending`` is empty. ``--record``
wrote each run's figures to ``runs/signoff.csv``; B0's rows stay those of
``b0-3``, on its unchanged layouts. The whole release run of these layouts
is ``release-8``.
