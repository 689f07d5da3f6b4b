room-proof-1: unbounded searches of the ranks' bound on the RTL
===============================================================

The two unbounded tasks of ``formal/room_bound`` at a5e64c2, on the
dispatcher's RTL with the room ranks, each by PDR, from a scratch copy of
``formal/`` and ``rtl/``, under a four-hour limit (``timeout 14400 sby -f
room.sby TASK``), started during the release run ``release-10``:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Task
     - Bound
     - Outcome
   * - ``prove_apb``
     - 8, reads 25 cycles apart
     - no answer: stopped by the limit (rc=124) after four hours, in its
       second pass over the frames, having reached frame 19
   * - ``prove_noread``
     - 7, no directory reads
     - no answer: stopped by the limit (rc=124) after four hours, in its
       second pass over the frames, having reached frame 17

Neither is a proof, and neither found a counterexample. The bound on the
RTL rests on the bounded searches of run ``fix-3`` (no wait over 8 cycles to
depth 26, reads 25 and 12 cycles apart), on the model's search of every
reachable state, and on the bench, which checks it in every run.
