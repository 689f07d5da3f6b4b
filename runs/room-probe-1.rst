room-probe-1: the room turn's bound on the dispatcher's RTL
===========================================================

The interface chapter bounds a waiting lane's switch start at 11 cycles
(10 with no directory read), from the model's search of every reachable
state of the room rule and the turn. This probe puts the same question to
the RTL of ``rxe_dispatcher`` (with its buffer, slot allocator and
directory) in SymbiYosys, from ``formal/room_bound``:

* every input free: tags, resident tags, hits and installs (the directory
  macro's read data), flushes;
* a lane may drop its request at any cycle, which starts its count again,
  and asks for no switch in the four cycles after one of its switches
  starts, as the model's lanes do;
* one directory read open at a time, and reads starting at least
  ``READ_SPACING`` cycles apart;
* the assertion: no lane waits in more than 11 cycles of one request
  (``room_wait``, which flush cycles do not set, counted until the request
  drops or the switch starts).

Commands, from ``formal/room_bound`` at the commit that records this run::

   sby -f room.sby spacing12     # reads 12 cycles apart, depth 26
   sby -f room.sby apb           # reads 25 cycles apart, depth 26

Results:

* ``spacing12``: FAIL in 7 minutes, a counterexample at step 25 (``DONE
  (FAIL, rc=2)``). Lane 3 waits in cycles 13 to 24, 12 cycles. Lane 2 holds
  the turn from edge 17 and starts in 21; lane 3 takes the turn at edge 22,
  with 6 entries and lookups counted where it needs 4 or fewer. Reads start
  in cycles 10 and 22, 12 apart, but the first waits behind two lookups and
  takes the macro in cycle 13, the second in cycle 23: two write cycles lost
  inside one wait. The model's search spaces the cycles in which reads take
  the macro 12 apart, so it cannot show this.
* ``apb`` and the unbounded proofs (``prove_apb`` with reads 25 cycles
  apart, ``prove_noread`` with none, both by PDR): see the table. None of
  them is a proof.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Task
     - Bound
     - Outcome
   * - ``spacing12``
     - 11
     - refuted at step 25: a wait of 12 cycles
   * - ``apb``
     - 11
     - no wait over 11 cycles to depth 26 (``DONE (PASS, rc=0)``), in
       6 minutes; a bounded search, not a proof
   * - ``prove_apb``
     - 11
     - no answer: stopped by its time limit after about 35 minutes, at PDR
       frame 13 (run from a scratch copy of the same harness)
   * - ``prove_noread``
     - 10
     - no answer: stopped by its time limit after 25 minutes, at PDR frame
       14 (run from a scratch copy of the same harness)

In the block, directory reads come from APB register reads, and an APB
transfer at 100 MHz takes several ``pclk`` cycles, over 25 ``clk`` cycles,
so two reads cannot start 12 cycles apart. The interface chapter now states
that condition with the bound. The bound stays unproved on the RTL, and the
bench checks it in every run.
