sram-timing-1: timing at B0's SRAMs on the layouts of fix-3
===========================================================

The specification's table of B0's SRAM timing (chapter on B0, Timing of the
SRAMs and their gates) is made by ``scripts/macro_clock_report.tcl``, a
report with no verdict of its own. This run read it again on B0's final
layouts of run ``fix-3`` (the working build at a5e64c2, whose layouts are
those of ``fix-3``: the B0 top's DEF and GDS have the checksums that
``runs/fix-3.rst`` gives), in six sessions of the layout tool (``PNR`` in
``tools/tools.mk``), one for each level and corner, two threads each::

   FLOW_DESIGN=rxe_top  FLOW_BUILD=build/b0/rxe_top  FLOW_STEPPING=b0 FLOW_CORNER=TT|SS|FF
       FLOW_BLOCK_VIEWS=build/b0/rxe_tile/views CLOCK_LAYOUT=build/b0/rxe_top/6_final.odb
   FLOW_DESIGN=rxe_tile FLOW_BUILD=build/b0/rxe_tile FLOW_STEPPING=b0 FLOW_CORNER=TT|SS|FF
       CLOCK_LAYOUT=build/b0/rxe_tile/6_final.odb

Each session extracts the routed wires of its corner, reads them back and
prints a line for each SRAM. The lines of the top (setup at TT and SS, hold
at FF)::

   sram: rxe_top TT u_dispatcher.u_directory.u_way0.u_macro clk slew rise 25.1 fall 21.9 ps, inputs max slack 116.6 ps
   sram: rxe_top TT u_dispatcher.u_directory.u_way1.u_macro clk slew rise 19.6 fall 17.8 ps, inputs max slack 118.7 ps
   sram: rxe_top TT u_desc_queue.u_queue.u_macro clk slew rise 23.4 fall 19.8 ps, inputs max slack 237.3 ps, gate ... enable max slack 346.2 ps
   sram: rxe_top SS u_dispatcher.u_directory.u_way0.u_macro clk slew rise 36.5 fall 30.1 ps, inputs max slack 17.4 ps
   sram: rxe_top SS u_dispatcher.u_directory.u_way1.u_macro clk slew rise 27.7 fall 24.2 ps, inputs max slack 23.3 ps
   sram: rxe_top SS u_desc_queue.u_queue.u_macro clk slew rise 34.5 fall 26.5 ps, inputs max slack 42.9 ps, gate ... enable max slack 167.9 ps
   sram: rxe_top FF u_dispatcher.u_directory.u_way0.u_macro clk slew rise 19.2 fall 17.5 ps, inputs min slack 19.1 ps
   sram: rxe_top FF u_dispatcher.u_directory.u_way1.u_macro clk slew rise 15.4 fall 14.5 ps, inputs min slack 6.2 ps
   sram: rxe_top FF u_desc_queue.u_queue.u_macro clk slew rise 17.7 fall 15.9 ps, inputs min slack 18.7 ps, gate ... enable min slack 161.9 ps

(``gate ...`` stands for ``gate u_desc_queue.u_queue.u_clock_gate.u_icg``.)

The tile's fifteen lines give, to the tenth of a ps, the figures that the
table held from run ``fix-1``, as they must: B0's tile of ``fix-3`` is that
of ``fix-1``. Against the table's figures of B0's top before the room ranks
(``fix-1``), the least input hold at the directory ways rose from -2.6 to
+6.2 ps and their least input setup from 10.1 to 17.4 ps. Sign-off's slack
check, which judges every one of these pins, read B0's top at +9.3 ps setup
and +3.8 ps hold on this layout (run ``fix-3``).
