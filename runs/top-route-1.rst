top-route-1: the top's clock tree, routing and GDS on the routed tile
=====================================================================

The top at e2d0b58 went from placement through the clock tree, repair,
global and detailed routing, fill, the GDS merge and its picture. The
tile's views were written from the routed tile, one corner a session, with
the extracted wires read back from each corner's SPEF. The slow view then
gives 186 to 198 ps of clock tree, and exit_vec[0] leaves 183 ps after clk
in the fast view against 344 ps in the slow one. From the extraction alone
the slow view had given about 112 ps, since the timer saw pin loads only.

One clk tree feeds the top's registers and the four tiles' clock pins, and
the tree builder balances the pins by the tiles' own insertion delay. The
pins are reached at 221 to 244 ps at SS and the top's registers at 413 ps
(143 to 164 and 254 ps at FF). The SRAMs were taken off the clock before
the tree and hung on it afterwards. The descriptor queue leads its
registers by 17 ps at FF, and the two directory ways lag theirs by 50 ps
at SS. pclk has its own tree of 8 buffers in the east strip.

Causes and fixes
----------------

After the first tree, rst_n to ``nfa3_in_ready`` read -370 ps, because the
resets' input delay counted from the tree's mean, so the bound on that
asynchronous path started at 400 ps. The resets now count from the clock
edge at the port, and the path reads +66 ps at sign-off.

With the SRAMs 10 ps ahead at FF, the directory address from a lane's tag
port stayed 72 ps short after repair. It has 800 - 300 - 50 - 25 ps at SS
less the variation of a 400 ps tree, while the ways' read data have over
400 ps to spare, so the ways are clocked after their registers. A lag of
40 ps left one endpoint at -2.3 ps in the first sign-off run::

   fail setup/func/SS: -0.002333 ns (at least 0), nfa0_flow[5] to
   u_dispatcher.u_directory.u_way1.u_macro/addr_in[0]; 1 of 10379
   endpoints miss, by 0.002333 ns in all

Lags of 40 to 50 ps then moved the worst path to ``nfaL_exit_ready`` and
the egress registers, 6 to 12 ps short in six runs. Hold repair had put
its buffers on the short branches of the lane inputs where they join the
long ones. Hold repair now keeps 20 ps of setup in hand. Global routing
had one edge in the middle channel a track over its adjusted capacity,
which a fifth of each layer's tracks held back, in place of a quarter,
cleared.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run
     - This run
   * - Setup at SS, func (sign-off)
     - -2.3 ps, 1 endpoint
     - +1.7 ps
   * - Hold at FF, func (sign-off)
     - +5.0 ps
     - +5.1 ps
   * - Setup at SS and hold at FF, shift (sign-off)
     - +75 ps, +5.0 ps
     - +66 ps, +5.1 ps
   * - Worst lane ready path at SS (sign-off)
     - +16.4 ps (lane 0)
     - +12.5 ps (lane 3)
   * - Global route overflow
     - 1 edge
     - 0
   * - Router violations
     - 0
     - 0
   * - Hold buffers
     - 1,326
     - 1,690

``signoff run --only slack,electrical,clocks,routing,placement,macros,grid``
passed every item on this run. In shift the worst path is the bound from
rst_n to ``nfa3_in_ready``, and the registers meet setup by 249 ps. An open timer on the flow's own extraction
reads the ready paths of lanes 0 to 3 at +16.1, +36.4, +30.5 and +11.8 ps
at SS. The port registers lie within 22.8 ps of the mean arrival (limit
40), the clock-pin slew at TT is 25.0 ps (limit 60), and the top holds
25,355 cells of 3,704 um2 besides fill, decap and taps, 9.8% of them SLVT.
Into the tiles setup is +49 ps at SS and hold +50 ps at FF, and out of them
+108 and +45 ps, in the flow's timer after repair.

The flow's own timer reads the routed top at -36.6 ps, on the four lane
ready paths (-36.6 to -12.0 ps) and two egress registers (-3.4 and
-1.7 ps). It times a port's reference register late for the input
delay and early for the output delay, so a path from port to port carries
the variation of the whole tree, about 50 ps here, which sign-off's timer
does not count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Clock tree and the SRAMs' chains
     - 148 s
   * - Repair after the tree
     - 24 s
   * - Global route
     - 8 s
   * - Detailed route and the repair on extracted wires
     - 28 s
   * - Fill
     - 6 s
   * - Final database and GDS merge
     - 83 s
   * - Picture
     - 13 s

Not run here: drc, lvs, antenna, ir, power, equiv, the bench on the
netlist and the top's flat timing. Paths into the SRAMs rest on their
typical-only views and are estimates.
