gatesim-probe-1: B0's synthesized top in Verilator with the APB drives off the edge
===================================================================================

A probe of the cause of the one gate-level item that ``signoff/pending``
lists, run outside the repository on the build of ``release-4`` (8415b33).
Nothing of it is committed but this record.

It took sign-off's own flattened netlist and cell models of
``rxe_top_b0``'s synthesized top from ``release-4``
(``gatesim/synth/flat.sv`` and ``models.sv``; the netlist is byte for byte
that of ``b0-2``) and sign-off's own Verilator command lines from the
``.cmd`` files beside its logs, and changed one input: a copy of B0's bench
in which the APB task waits 1 ps after the rising ``pclk`` edge before each
of its three groups of nonblocking drives (setup, access and end of the
transfer)::

   905a906
   >     #0.001; // debug copy: drive 1 ps after the edge
   918a920
   >       #0.001; // debug copy: drive 1 ps after the edge
   942a945
   >       #0.001; // debug copy: drive 1 ps after the edge

With the bench as it stands, ``+test=review`` fails from all four starts
(``release-4``). With the copy, Verilator 5.046 ran ``+test=review +cases
+eco`` from start 1 (``+verilator+rand+reset+2 +verilator+seed+1``) and from
all ones (``+verilator+rand+reset+1``) to ``BENCH PASS`` both times:
5496 bytes, 5496 exits on time, 175 switches, exit latency 7. Verilator
still printed its ``INITIALDLY`` warnings, since the drives stay
nonblocking in an initial block; only their time moved off the edge.

So the failure follows the edge-aligned drive alone: the same netlist, models
and command line pass once no register of the netlist can sample the
drive at its own edge. The other two starts of sign-off's four were not run.
