Verification
============

``rxe_top`` is verified by a self-checking testbench against two references,
both written from :doc:`interface` and :doc:`specification` and not from the
RTL. The reference model in ``model/`` predicts whole cases cycle by cycle,
and the bench's own reference (``tb/rxe_ref.sv``) applies the same rules
inside the bench, for the runs whose timing the model cannot predict. The
same bench serves both sign-off configurations. For ``rxe_tile`` it tests
``u_tile0`` to ``u_tile3`` where they stand in the top.

Reference model
---------------

The model is Python 3 with the standard library only, so CI installs nothing
for it. It covers the counter units and their windows, chaining in aligned
groups of four, the lane timing (the four-cycle switch stall, the first flow
after reset, the switch spacing and the pending-update buffer), the directory
with its lookup order, age bits, slot choice and replacement pointer,
directory and slot evictions, a flow seen on another lane, the descriptor log
with its mask and drop counter, and the seven-cycle exit timing. For a case it
predicts each accept edge, each exit vector and the contents of the
descriptor queue.

``python3 model/check_model.py`` checks the model against examples worked by
hand from the specification and exits with an error on any mismatch. The
model leaves out exit back-pressure, table access bubbles, APB accesses
during traffic, resets during traffic and scan. The directed runs below cover
these against the bench's own reference.

Case files
----------

The model's generator writes each case to ``tests/cases/<case>/`` from fixed
seeds, and the folders are committed with it. ``python3 model/check_cases.py``
regenerates them and fails if they differ from what is committed. The word
formats and the edge origin are given in the model's README.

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
stream alone, and the model predicts every accept edge.

Testbench
---------

The bench is one top module, ``rxe_top_tb``, with ``dut`` as its only
instance of ``rxe_top``. It drives the four lanes and an APB master, and it
passes when its last line is ``BENCH PASS``. It runs under Verilator as the
sign-off tool builds it, and in the four-state simulator, where the RTL
starts from unknown values. ``pclk`` runs at 9.97 ns with a phase drawn from
the seed, so APB accesses meet ``clk`` at every phase.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Option
     - Effect
   * - ``+test=NAME``
     - Selects the run (``workload`` when left out)
   * - ``+seed=N``
     - Seeds the random streams (1 when left out). Each lane, APB, test
       control, configuration and exit stalls have a stream of their own.
   * - ``+period_ns=P``
     - ``clk`` period in ns. The sign-off tool adds it with 0.8.
   * - ``+loose``
     - Replays a case without checking its accept edges

``make bench-top`` and ``make bench-tile`` run all eleven runs through the
sign-off tool, with mutants, at the top and at the tile. To repeat one run,
use the command file that the sign-off tool leaves beside its log.

Runs
~~~~

These are the eleven runs listed in ``design.json``. Each uses seed 1. The
four model cases are cycle-exact. In them the bench compares every accept
edge, exit vector and descriptor and both counters with the case.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``+test=workload``
     - Model case. Four lanes in step, 44 packets of 64 bytes a lane with a
       switch at every packet, and hits, misses and evictions in steady
       state. Prints ``FIGURE payload_bytes_per_kcycle``, counted from the
       first byte of lane 0's third packet to the first byte of its
       second-last packet. The sign-off tool takes the activity for power
       from this run.
   * - ``+test=random``
     - Model case. Random classes, windows, chains and entry vectors, packets
       of 1 to 80 bytes, random gaps, lanes out of step and flows that move
       between lanes.
   * - ``+test=switch``
     - Model case. Hits, misses, directory and slot evictions, lane 0's first
       flow with tag 0, flows seen on another lane, four lanes in step into
       full tiles, four new tags in one set, and one-byte packets that the
       pending-update buffer holds back.
   * - ``+test=review``
     - Model case. High bounds of 63 and of 64 to 127 (x{2,64} and a chained
       x{50,100}), chain bits on a restore in both directions and both
       beats, chain bits on five units in a row, and a queue overfilled with
       every switch logged.
   * - ``+test=table``
     - One flow per lane at full rate for 65,600 bytes, with class word
       rewrites and read-backs and unit and tile status reads. New class
       values go only to words that no lane is sending. At most one
       ``nfaL_in_ready`` bubble is allowed per access, and the descriptor of
       lane 0's next switch must carry the saturated run length.
   * - ``+test=backpressure``
     - The workload replayed with ``+loose`` timing and with exit stalls (1
       and 20 cycles and other lengths, mid-packet) in the same cycles on all
       four lanes. The lanes stay in step, so every exit vector and
       descriptor must still equal the model's. Then stalls of 1, 20 and
       other lengths on each lane alone, and random ``nfaL_exit_ready``, also
       while ``nfaL_exit_valid`` is low.
   * - ``+test=regmap``
     - The register map. Reset values, ``LOG_MASK`` and address bits 1:0,
       read-only registers under writes, unmapped addresses, unit registers
       (the chain bit of unit 4g+3 included) and class words, the descriptor
       queue, drops and the ``DROP_COUNT`` clear. Then a walk of all 256
       directory sets that shows age bits, victims, the slot map and
       invalidations in the exit vectors, with directory reads during the
       second walk, and a read-back of all 512 entries.
   * - ``+test=reset``
     - Twelve resets of 20 ns from a random state, four each of ``rst_n``,
       ``presetn`` and both, each mid-packet with valid high and inside an
       open access. An access starts at the first ``pclk`` edge after each
       reset. After ``rst_n`` the first flows carry tag 0, 0xFFFF, a new tag
       and the old tag, and each must switch and start from zero.
   * - ``+test=sweep``
     - ``rst_n``, ``presetn`` and both, started in every ``clk`` cycle of a
       class table write to tile 3 and of a ``DESC_LO`` read, with lane 3 at
       full rate. Each access must end with ``apb_slverr`` or complete as
       :doc:`interface` allows, nothing may be performed twice, and a read
       must never remove two descriptors.
   * - ``+test=stall``
     - Lane 0 with flow 0x0010 resident. In every cycle the bench also
       presents the resident tag and its 16 one-bit neighbours with valid
       low and checks ``nfaL_in_ready`` for each. Flow 0x0011 is offered in
       a table bubble and again in an exit stall. It must start a switch and
       start from zero, and no byte of it may go to the old flow.
   * - ``+test=mix``
     - Three phases of packets of 1 to 90 bytes, with tags shared between
       lanes, tags crowded into one set, more flows than slots on lane 3,
       exit stalls, table rewrites, directory reads and descriptor reads
       while descriptors are written.

Checks in every run
~~~~~~~~~~~~~~~~~~~

The bench checks the following in every cycle of every run.

* Each accepted byte gets exactly one exit vector, in order. In runs without
  a core reset every vector must have been taken by the end.
* An exit that is not held back leaves seven edges after its acceptance.
  ``FIGURE exit_latency_cycles`` is the longest latency over those exits.
* ``nfaL_in_ready`` is low for exactly four cycles at each switch when
  nothing else stalls the lane. It is never high for a tag other than the
  resident one, right after an exit stall, or while vectors wait in the
  egress queue.
* ``nfaL_in_ready`` is never high while ``rst_n`` is low, and
  ``apb_ready`` is low while ``presetn`` is low.
* Exit vectors, descriptors and register reads equal the bench's own
  reference. In the model cases that reference must also agree with every
  exit vector and descriptor of the case.

The bench relaxes these checks where :doc:`interface` leaves the outcome free
or the bench cannot know it.

* A byte counts as held back when an exit stall falls in the cycles from one
  before its acceptance to six after it.
* ``LOG_MASK`` and the unit registers are written only while the lanes are
  idle.
* ``DESC_COUNT`` is read only when the lanes are quiet.
* A directory read during traffic is compared in full only when its set has
  not changed since a few cycles before the access began. Otherwise only the
  bits that always read 0 are checked.
* ``STATUS`` [7:4] and tile status bit 8 are checked only when the lanes are
  quiet.

Results
-------

These figures come from the sign-off tool's bench, coverage and mutant
checks on the RTL. All eleven runs pass there and in the four-state
simulator.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - Required
     - Measured
   * - ``bench_payload_bytes_per_kcycle`` (workload)
     - at least 3,760
     - 3,764 (bound 3,764.7)
   * - ``bench_exit_latency_cycles`` (every run)
     - at most 7
     - 7
   * - Simulation time of the eleven runs
     - under 40 s
     - 17 to 30 s, depending on load
   * - Line coverage, all runs
     - 90%
     - 99.6% (700 of 703)
   * - Branch coverage, all runs
     - 90%
     - 99.3% (294 of 296)
   * - Mutants caught at the top, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught at the top, control logic
     - 14 of 20
     - 19 of 20
   * - Mutants caught at the tile, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught at the tile, control logic
     - 14 of 20
     - 20 of 20

The workload's bound is 4 x 64/68 x 1,000 bytes a kcycle. At the tile the
mutants are drawn over the tile's modules only. A mutant counts as caught
when a run fails or hangs.

Surviving mutants
~~~~~~~~~~~~~~~~~

No run catches the mutants below, and no test for them has been found. Each
stays listed here as a weakness of the bench.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Level
     - Mutant
     - Why no run sees it
   * - top
     - One bit of tile 2's exit register hold path inverted
     - It shows only on ``nfaL_exit`` while ``nfaL_exit_valid`` is low,
       which the egress register never loads.
   * - top
     - Write enable of the descriptor queue macro stuck at 1
     - It only rewrites the word that is being read out and removed.
   * - top
     - Way field of the pending-update buffer written every cycle
     - It needs eight buffered installs and a directory read that makes a
       buffer write slip. While the buffer binds, such live reads make the
       switch timing unknowable to the bench.
   * - tile
     - Write enable of context macro 1 stuck at 1
     - It rewrites the slot being restored, which is always saved again
       before it is next read.
   * - tile
     - Reset term of a counter unit's clock gate enable stuck inactive
     - The first switch after reset loads zeros before any byte reaches the
       unit.

A mutant of the comparison between a directory read's way and a pending
write's way survived until the directory walk was added to
``+test=regmap``. The directory reads during its second pass now catch it.

Netlists and other runs
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Run
     - Checks
     - Result
   * - Gate-level runs
     - The eleven runs on the synthesized and on the final netlist, each
       from three random start states and from all ones, with the cells'
       functional models and no delays
     - Not passing yet
   * - Scan shift simulation (``make scan-shift``)
     - A pattern flushed through every chain in shift mode comes out after
       the chain's length, complemented where the chain inverts
     - Passed on an earlier layout of each level
   * - Four-state run after reset (``make four-state``)
     - From an unknown state and a 20 ns reset of both domains, no control
       output (``nfaL_in_ready``, ``nfaL_exit_valid``, ``apb_ready``,
       ``apb_slverr``, ``scan_out``) is unknown in the 400 ``clk`` cycles
       that follow
     - Passed on an earlier layout of each level
   * - ECO benches
     - The bench on the patched RTL of each ECO, with x{2,64}, a four-unit
       x{10,256} and an unbounded unit for the first, and an instance
       shifted out of a bounded unit for the second
     - Not written

The first failure of the gate-level runs comes from the bench, which judged
the exit port during core reset, where a netlist started from a random state
may show any value. A bench that judges the exit port only outside core
reset is being tested.

``make signoff`` repeats the scan shift and four-state runs on the final
netlists of both levels. The tile's own four-state run checks its four
control outputs for 64 cycles.
