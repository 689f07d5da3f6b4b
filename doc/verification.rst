Verification plan
=================

``rxe_top`` is verified against a reference model and a self-checking
testbench, both written from :doc:`interface` and :doc:`specification` and not
from the RTL. The testbench drives the four lanes and APB, compares every
exit vector, accept edge and descriptor with the model's prediction, and
checks the handshake rules cycle by cycle. The same runs then repeat on the
netlists, and the sign-off tool measures their coverage and the share of
injected faults that they catch.

Reference model
---------------

The model in ``model/`` is Python 3 with the standard library only, so CI
installs nothing for it. It covers the counter units and their windows,
chaining in aligned groups of four, the lane timing (the four-cycle switch
stall, the first flow after reset, the pending-update buffer rule), the
directory with its lookup order, age bits, slot choice and replacement
pointer, directory and slot evictions, a flow seen on another lane, the
descriptor log with its mask and drop counter, and the seven-cycle exit
timing. For a case it predicts each accept edge, each exit vector and the
contents of the descriptor queue.

The model checks itself against examples worked by hand from the
specification (windows of a few x{n,m} byte by byte, a chain of two units, a
restore, a hit, a miss and an eviction in one set), and exits with an error on
any mismatch.

Case files
----------

The model's generator writes each case to ``tests/cases/<case>/``, from fixed
seeds, and the folders are committed with it. A check in CI regenerates them
and fails if they differ from what is committed. The word formats and the
edge origin are given in the model's README.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``config.hex``
     - APB writes made after reset and before traffic
   * - ``lane0.hex`` to ``lane3.hex``
     - Each lane's bytes, with the idle gap before each, its flow tag and
       entry vector
   * - ``exp0.hex`` to ``exp3.hex``
     - For each byte, the edge that accepts it and its exit vector
   * - ``desc.hex``
     - The descriptors expected in the queue, oldest first
   * - ``final.hex``
     - The expected ``DROP_COUNT`` and ``DESC_COUNT``

During a case ``nfaL_exit_ready`` stays high and APB is quiet, so the lane
timing follows from the switch rules, the pending-update buffer and the byte
stream alone, and the model predicts the accept edges.

Testbench runs
--------------

The bench is one top module, ``rxe_top_tb``, with ``dut`` as its only
instance of ``rxe_top``. It takes ``+test=NAME`` and ``+seed=N``, runs under
Verilator as the sign-off tool builds it and in the four-state simulator, and
passes when its last line is ``BENCH PASS``. The list below is the plan, to
be checked against the bench as it lands.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Source
     - Covers
   * - ``+test=workload``
     - case
     - Four lanes in step, 64-byte packets, a switch at each packet, with
       hits, misses and evictions in steady state. Prints
       ``FIGURE payload_bytes_per_kcycle``, and gives the activity for power.
   * - ``+test=random``
     - case
     - Random classes, windows, chains and entry vectors, packets of 1 to 80
       bytes, random gaps, lanes out of step.
   * - ``+test=switch``
     - case
     - Hits, misses, directory and slot evictions, returning flows, four
       lanes in step into one set, a flow seen on another lane.
   * - ``+test=review``
     - case
     - The design-review cases that the model predicts: high bounds of 63
       and 64 to 127, chain bits on a restore, a fifth chained unit, a full
       descriptor queue.
   * - ``+test=table``
     - directed
     - One flow at full rate with class table writes and read-backs. Each
       exit after seven cycles and equal to the model's.
   * - ``+test=egress``
     - directed
     - ``nfaL_exit_ready`` low for 1 and for 20 cycles mid-packet. No exit
       lost, order kept, ready low until the queue drains, latency seven
       afterwards.
   * - ``+test=apb``
     - directed
     - The register map, unmapped reads, ``DROP_COUNT`` clear, ``DESC_LO``
       and ``DESC_HI``, directory read-back, unit registers and tile status,
       the chain bit of unit 4g+3.
   * - ``+test=reset_core``
     - directed
     - ``rst_n`` alone at 20 ns, mid-traffic and in each ``clk`` cycle of an
       access to tile 3's class table and of a ``DESC_LO`` read, with
       valid high, then an access in the first cycle after the reset.
   * - ``+test=reset_apb``
     - directed
     - ``presetn`` alone, in the same cases.
   * - ``+test=reset_both``
     - directed
     - Both resets together at 20 ns, from a random state reached by random
       traffic and APB activity.
   * - ``+test=first``
     - directed
     - The first flow after reset with tag 0 switches and starts from zero.
   * - ``+test=stall``
     - directed
     - With flow 0x0010 resident, a table bubble and an egress stall while
       flow 0x0011 is offered. Ready stays low for every tag, and no byte is
       taken by the old flow.

Each run checks the following in each cycle, and prints
``FIGURE exit_latency_cycles``, the longest latency seen over the bytes whose
exit ``nfaL_exit_ready`` did not hold back.

* Each accepted byte gets one exit vector, in order.
* An exit that is not held back comes seven edges after its acceptance.
* ``nfaL_in_ready`` is low for four cycles at each switch when nothing else
  stalls the lane.
* ``nfaL_in_ready`` is never high while ``rst_n`` is low.
* Exit vectors equal the model's, or in the directed runs the bench's
  prediction from the specification.

.. list-table:: Goals
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Goal
     - Derived
     - Measured
     - Run
   * - ``payload_bytes_per_kcycle``
     - at least 3,760
     - 3,764.7
     -
     - ``+test=workload``
   * - ``exit_latency_cycles``
     - at most 7
     - 7
     -
     - all runs

Design-review tests
-------------------

Each finding of :doc:`design_review` names the run that covers it. The
functional findings map onto the runs above, and the rest onto the layout
runs and reports named there (tile floorplan check, trial placement, tile
clock tree, global route, static IR drop).

Coverage and mutants
--------------------

The sign-off tool holds the runs to these bars.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bar
   * - Line and branch coverage
     - All runs together reach 90% of the RTL's lines and of its branches
       (both arms of each ``if`` and ``?:``, each case item). A module's
       instances count as one.
   * - Mutants, all modules
     - 26 of 30 drawn mutants caught, a mutant being one bit of an
       operator, condition, constant or register inverted or stuck, or a
       lost reset
   * - Mutants, control logic
     - 14 of 20 more caught in state machines, counters, enables, resets and
       one-bit outputs
   * - Runs
     - At most twelve, under 40 s together, and all pass with no mutant on

A mutant counts as caught when a run fails or hangs. A survivor is answered
with a better test. Mutants are run from the first landing whose bench
passes, and coverage from RTL freeze on.

Netlists and other runs
-----------------------

The same runs must pass on the synthesized netlist and on the final netlist,
each from three random start states and from all ones, with the cells'
functional models and no delays. Scripts of the project add three runs that
the sign-off tool does not make.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Checks
   * - Scan shift simulation
     - A pattern flushed through each of the nine chains of the final
       netlist in shift mode comes out after the chain's length, with the
       parity given in :doc:`integration`.
   * - Four-state run after reset
     - From an unknown state, with both resets applied, no control output
       (``nfaL_in_ready``, ``nfaL_exit_valid``, ``apb_ready``,
       ``apb_slverr``) is unknown once the resets have acted, and a first
       byte with tag 0 still starts a switch.
   * - ECO benches
     - The bench on the patched RTL of each ECO, with x{2,64}, a four-unit
       x{10,256} and an unbounded unit for the first, and an instance shifted
       out of a bounded unit for the second.

Status
------

Nothing in this plan has been run yet. The model, the case files and the
bench are being written, the RTL of the top is not complete, and no coverage,
mutant or netlist run exists. The scan shift simulation, the four-state run
after reset and the ECO benches are still to be written. Results will be
entered in the Goals table above and in the README's table as the runs are
made.
