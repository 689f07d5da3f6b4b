gatesim-probe-2: where Verilator samples the APB registers of B0's and eco2's synthesized tops
==============================================================================================

A reading, outside the repository, of the C++ that Verilator 5.046 generated
for sign-off's gate-level runs in the build of ``release-4`` (8415b33): the
``gatesim/synth/obj`` folders of ``rxe_top_b0`` and ``rxe_top_eco2``, and for
one register the ``gatesim/final/obj`` folder of ``rxe_top_b0``. Nothing was
built or run for it, and nothing of it is committed but this record. It asks
why the same bench and drives fail ``+test=review`` on B0's synthesized top
and pass on eco2's (the one item that ``signoff/pending`` lists, and the
weakness that the README lists for the released tops).

What was read
-------------

Each register of sign-off's flattened netlist (``flat.sv``) is a line of
its own, ``always @(posedge n_so372) q <= d``, with ``n_so372`` the ``pclk``
port, and a comment naming the register. In the generated C++, a register's
nonblocking capture is the assignment to its ``__Vdly__`` variable, and its
data input is either an expression or a net that Verilator computes in a
function of its own. The registers read are ``u_apb.request`` and
``u_apb.state_q[0]`` of the APB slave, the pair that disagrees in the
failing run (state ``IDLE`` is 0 and ``WAIT`` is 1, so ``state_q[0]`` alone
moves on that edge). The searches were ``grep`` for the register's
``__Vdly__`` name and for the assignments to the nets it reads, and the
calls that order them.

Common to both builds (``Vbench___024root__22.cpp``): each pass of the
active region calls ``_timing_resume``, which resumes the processes waiting
on ``@(posedge rxe_top_tb.pclk)``, before ``_eval_act``, which holds the APB
registers' captures. The bench's APB task, resumed there, writes
``rxe_top_tb__DOT__apb_sel = 1U`` as a plain assignment
(``Vbench___024root__0_long0.cpp``, line 33537 in both), which is what
``INITIALDLY`` announces (eight warnings in each ``build.log``, one a
drive of the task).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Build
     - Register
     - Capture in ``_eval_act`` after the resumed drive
   * - ``rxe_top_eco2`` synth
     - ``request``
     - ``= ~n_so17880`` in ``_eval_act__2`` (``__11.cpp`` line 4983); the
       net is assigned again at line 5009 of the same function, so the
       capture reads the value computed before the drive: old ``apb_sel``
   * - ``rxe_top_eco2`` synth
     - ``state_q[0]``
     - ``= n_so16054`` in ``_act_sequent__TOP__55`` (``__9.cpp`` line 3430),
       called at ``__11.cpp`` line 3895; the net is assigned in
       ``_act_comb__TOP__1``, called later at line 3957: old ``apb_sel``
   * - ``rxe_top_b0`` synth
     - ``request``
     - ``= n_so17945`` in ``_eval_act__2`` (``__11.cpp`` line 3973); the net
       is assigned again at line 4011 of the same function: old ``apb_sel``
   * - ``rxe_top_b0`` synth
     - ``state_q[0]``
     - an expression folded into ``_act_sequent__TOP__52`` (``__9.cpp``
       line 2014, called at ``__11.cpp`` line 2817) that reads the bench's
       own ``rxe_top_tb__DOT__apb_sel``: the value the task has just
       written, new ``apb_sel``
   * - ``rxe_top_b0`` final
     - ``request``
     - an expression of ``n_so19050`` in ``_eval_act__2`` (``__14.cpp`` line
       7505), whose net ``_act_comb__TOP__17`` assigns after it (called at
       line 7523): old ``apb_sel``; ``state_q[0]`` was not traced here

So at the driving edge, in eco2's synthesized top both registers take the
old ``apb_sel`` and the transfer is taken one edge later, in its access
phase, which the APB slave allows; in B0's, ``state_q[0]`` takes the new
value and ``request`` the old one, the split that the failing run shows.
Which register reads the bench's variable directly and which reads a net
computed before the drive is Verilator's choice of how to fold the
netlist's logic, and it differs between two netlists that ``equiv`` proves
equal to their RTL. By the standard, the nonblocking drive would give every
register the old value.

In sign-off's flattened final netlist of B0, ``u_apb.request`` and
``u_apb.state_q`` also sit on the ``pclk`` port's net
(``always @(posedge n_so24)``, ``assign n_so24 = \pclk [0]``), not behind
buffers of the clock tree as the README had guessed; that guess is
withdrawn.

What was not done
-----------------

Verilator's own source was not read, so the rule by which it folds one data
input into the capture and leaves another as a net is not known. No other
register of the APB slave and no other revision was traced. The final
netlist's ``state_q[0]`` was not traced.
