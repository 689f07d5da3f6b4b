fix-1: every layout rebuilt on the mended RTL
=============================================

The held request fields without reset (4efe598) change the tile and the
top, and the room turn (c43cdd8) changes the top, so every layout of every
revision was made again in the working tree: the base tile and top and B0's
tile and top from synthesis, and the ``eco1`` and ``eco2`` tiles and tops
as ECOs on the new base, by the same scripts. The machine had no earlier
build. Each level took one to five minutes from synthesis to GDS at 6
threads.

The flow's own timer read the base top at -25.1 ps after routing, on
``nfa3_flow[0]`` to ``nfa3_in_ready``, as pessimistic as in earlier runs
(-41.6 ps in ``top-route-3``). ``signoff run --only slack,electrical`` on the
results::

   rxe_tile      PASS slack, electrical   setup_slack_ns=0.089995 hold_slack_ns=0.010067
   rxe_top       PASS slack, electrical   setup_slack_ns=0.010321 hold_slack_ns=0.006789
   rxe_top_eco1  PASS slack, electrical   setup_slack_ns=0.009352 hold_slack_ns=0.006787
   rxe_top_b0    PASS slack, electrical   setup_slack_ns=0.007821 hold_slack_ns=0.001774

Two ECO steps of the top failed on the new base and were mended:

* The field patch of ``eco1`` built the select of ``ID``'s read from two
  layout nets that random and near-miss lanes could not tell from the
  cube, and its final proof refused it::

     eco-field: select of 8 bits from 2 layout nets: _09010_ net7141
     eco-field: 8 patched register inputs differ from the new netlist

  Since 35918e7 the solver proves each select equal to its cube and adds
  its counterexample to the lanes. Four counterexamples later the select
  came from three nets and was proved, and all 8 patched inputs with it.
* ``flow/eco.tcl`` ran the routed repair on the top as on the tile. On the
  new base it padded 65 narrow hold endpoints (48 buffers, 17 resized
  cells, among them the APB side's request fields, whose input from the
  ports lost its reset gate) and sized one cell on the ``nfa3_in_ready``
  path, so the top's report failed::

     eco-report: FAIL, 76 cells added, over the limit of 40
     eco-report: FAIL, 19 cells resized, over the limit of 0
     eco-report: FAIL, 11 cells moved, over 0.0% of 25375 (0)

  Since d4bb7eb the top's ECO runs no repair, and sign-off judges it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO
     - ``eco1``
     - ``eco2``
   * - Tile: cells added, moved
     - 197, 0 (limit 300, 403)
     - 115, 0 (limit 300, 406)
   * - Top: cells added, moved
     - 26, 0 (limit 40, 0)
     - 0, 0 (limit 0, 0)

B0's drop-in check then failed on 118 pins: the base top's floorplan sizes
its strips from their cells, the turn's cells made the west strip one column
wider (41.040 um, 95 columns), and so the base's outline and east pins, and
those of its ECOs, moved 0.432 um east of release 1.1's, where B0 holds that
release's strips::

   drop-in: FAIL, 118 differences

Since 90df17b every revision's strips keep release 1.1's 94 and 51 columns.
The base top and its ECOs were built again, and the drop-in check passed at
both levels. The ``eco1`` field patch found its select from three layout
nets at once, and the top's reports gave 26 and 0 cells added. Partial
sign-off on the held outline, with ``--record`` for the moved figures::

   rxe_top       setup_slack_ns=0.008178 hold_slack_ns=0.005383 wire_length_um=2.2922e+05

The whole sign-off of these layouts is ``release-7``.
