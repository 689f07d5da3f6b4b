gatesim-retry-3: B0's gate-level item with the APB drives off the edge
======================================================================

``signoff run signoff/rxe_top_b0.toml --only gatesim -j 4`` (sign-off 1.6d,
Verilator 5.046) on B0's layouts of ``fix-1``, in the working tree, with the
bench of 4792b1f before its flush check was tightened by one cycle. The
bench's APB task now drives the APB inputs 1 ps after the ``pclk`` edge.
Excerpt::

   PASS  gatesim      24 of 24 items passed, 367 s
           note: nothing fails under the pending row rxe_top_b0:gatesim:synth/test=review* in
           signoff 1.6d: remove the row if its fault is mended

``+test=review`` on B0's synthesized top had failed from every start in
``b0-2``, ``release-4``, ``gatesim-retry-1``, ``release-5``,
``gatesim-retry-2`` and ``release-6`` (23 of 24). The row left
``signoff/pending`` in 4792b1f, which is then empty.
