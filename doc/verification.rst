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
with its mask and drop counter, the seven-cycle exit timing, and a flush
made while the block is idle. For a case it predicts each accept edge, each
exit vector and the contents of the descriptor queue.

``python3 model/check_model.py`` checks the model against examples worked by
hand from the specification and exits with an error on any mismatch. The
model leaves out exit back-pressure, table access bubbles, APB accesses
during traffic, a flush during traffic, resets during traffic and scan. The
directed runs below cover these against the bench's own reference.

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

``make bench-top`` and ``make bench-tile`` run all twelve runs through the
sign-off tool, with mutants, at the top and at the tile. To repeat one run,
use the command file that the sign-off tool leaves beside its log.

Runs
~~~~

These are the twelve runs listed in ``design.json``. Each uses seed 1. The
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
       Before the queue test, lane 1 puts two tags into one set and one into
       another while lane 0 has no flow, and a third tag of the first set must
       evict the first by that set's own age bit, so the first tag returns as
       an eviction from zero vectors.
   * - ``+test=reset +room``
     - Twelve resets of 40 ns from a random state, four each of ``rst_n``,
       ``presetn`` and both, each mid-packet with valid high and inside an
       open access. An access starts at the first ``pclk`` edge after each
       reset. After ``rst_n`` the first flows carry tag 0, 0xFFFF, a new tag
       and the old tag, and each must switch and start from zero. Then the
       room test (``+room``, or ``+test=room`` alone): lanes 0 to 2 send
       packets of new flows back to back, one byte each and then two, and
       300 cycles later lane 3 offers a new flow, then seven more after
       gaps of 13 to 31 cycles. Lane 3 holds its offers in the first two
       rounds, drops its valid in one cycle of every four in the next two,
       and in every other cycle in the last two. Each of lane 3's switches
       must start by its eighth waiting cycle, and lanes 0 to 2 run on for
       500 cycles with every exit vector checked. The sign-off tool takes at most
       twelve runs, so the room test rides on this one.
   * - ``+test=sweep``
     - A class table write to tile 3 and a ``DESC_LO`` read, with lane 3 at
       full rate. ``rst_n`` falls at 16 points in each ``pclk`` cycle of the
       open access, one point a transfer: 8 spread over the cycle, and 1, 3,
       10 and 30 ps before and after each rising edge. ``presetn`` and both resets fall in every
       ``clk`` cycle of it. Each reset is held 40 ns. An access that
       completes must show its effect after the reset (the written word, or
       the head descriptor as its read data). If ``rst_n`` fell before or
       within one ``clk`` period of the setup edge, the access must end with
       ``apb_slverr`` and leave the word as it was. Later, a write that ends
       with ``apb_slverr`` may leave the word unknown. Nothing may be
       performed twice, a read must never remove two descriptors, and both
       outcomes must occur in each ``rst_n`` sweep.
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
   * - ``+test=flush``
     - Unit 5 of tile 0 reprogrammed as :doc:`interface` describes, with
       packets of 1 to 4 bytes on lanes 1 to 3. Flow F leaves lane 0 with
       bit 10 of unit 5 set, unit 5 is disabled and given the window
       x{11,20}, its class column moves from byte 0x61 to 0x62, ``CONTROL``
       is written with 1 and unit 5 is enabled. F then returns with 22 bytes
       of 0x62, and unit 5's exit bit must stay low for the first ten. Then
       eight flushes during switches, alternately with the lanes held from
       the stall and with every lane offering bytes through it, the last
       with lanes 1 to 3 idle, and a write of 0 that must change nothing.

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
* A switch starts in the cycle that the room rule and the ranks give
  (:doc:`interface`, Flow directory), and no lane waits for its switch in
  more than 8 cycles since its last switch.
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
* During a flush, lane 0 runs one flow at full rate, and its first stall
  marks F+1. The bench drops every context there and takes back a switch
  that it saw start in cycle F, which the core holds. Each lane's tags lie
  in sets of their own, so that lookup changed nothing that another lane
  reads. ``nfaL_in_ready`` must then stay low on every lane. Lanes that
  offer bytes through the stall switch together in the cycle that begins at
  D, which the bench takes from the first ``nfaL_in_ready`` that rises, four
  cycles later, and D must be at most F+13. Held lanes stay held until the write
  has ended. The write must complete without ``apb_slverr``, ``STATUS``
  [3:0] must show only the lanes that switched again (none when they are
  held), ``CONTROL`` must read 0 and the flushed flows' directory entries
  must be invalid. The first switch of each lane after the flush must be a
  miss with bits 63:41 and the old tag at 0.

Results
-------

These figures come from the sign-off tool's bench, coverage and mutant
checks in the closing run ``signoff-4``. All twelve runs pass on the RTL.

The reset sweep with ``rst_n`` falling across each ``pclk`` period found one
fault on its first run. A read that the core acknowledged just before
``rst_n`` fell completed without ``apb_slverr`` but returned 0, because the
core cleared its read data with the reset while the acknowledge was still
crossing to ``pclk``. In the sweep, 28 of the 48 ``DESC_LO`` reads that
completed returned 0 in place of the head descriptor. The core now keeps its
read data through the reset (5d1fbb8), and the sweep passes.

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
   * - Simulation time of the twelve runs
     - under 40 s
     - 33.6 s at the top, 31.3 s at the tile (sweep about 5 s, flush about
       2.7 s)
   * - Line coverage, all runs
     - 90%
     - 99.6% (714 of 717)
   * - Branch coverage, all runs
     - 90%
     - 99.3% (303 of 305)
   * - Mutants caught at the top, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught at the top, control logic
     - 14 of 20
     - 18 of 20
   * - Mutants caught at the tile, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught at the tile, control logic
     - 14 of 20
     - 20 of 20

The workload's bound is 4 x 64/68 x 1,000 bytes a kcycle. At the tile the
mutants are drawn over the tile's modules only. A mutant counts as caught
when a run fails or hangs. The three lines left uncovered at the top are the
router's drop of a result whose request has already fallen (only a
``presetn`` pulse that drops the request before a long core access ends
reaches it) and the descriptor
queue's default kind, which no lookup gives.

The draw of the RTL after the freeze brought one survivor that no earlier
draw had: the condition of the dispatcher's age-bit update inverted. It
changes a set's age only when another set has had an install with a
different way since the set's own last install. ``+test=regmap`` now builds
exactly that case on lane 1 (d89685a), and it fails with the mutant and
passes on the RTL. The closing run's control figure of 18 of 20 predates
that test. The other control survivor is the way-field mutant argued below.
A later draw over all modules of the top brought a survivor in the APB side's
acknowledge synchronizer, which is argued below with the others.

Surviving mutants
~~~~~~~~~~~~~~~~~

No run catches the six mutants below, and no test can, because none of them
changes a value that :doc:`interface` defines at a port. Each was rebuilt by
hand in a copy of the RTL and run through every run in the simulator, with a
trace of the defined port values: ``nfaL_in_ready``, ``nfaL_exit_valid``,
``nfaL_exit`` while ``nfaL_exit_valid`` is high, and ``apb_rdata`` and
``apb_slverr`` while ``apb_ready`` is high. Every trace equals that of the
RTL. The reasons follow, each with every path by which the changed value
could reach a port. The mutants stay listed, because the mutant check counts
them as survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - Level
     - Mutant
     - Why no port can show it
   * - top
     - Bit 1 of tile 2's exit register inverted on its hold path
     - It changes the register only while the tile's exit valid is low.
   * - top
     - Write enable of the descriptor queue macro stuck at 1
     - It rewrites the word that a ``DESC_LO`` read removes, after the read.
   * - top
     - Way field of the pending-update buffer written every cycle
     - It changes an empty entry, or the oldest of eight, which is written to
       its macro in that same cycle.
   * - top
     - Reset of the APB side's acknowledge synchronizer stuck inactive
     - It can carry an acknowledge into a ``presetn`` reset, but the
       acknowledge falls within three ``clk`` cycles of the request that the
       reset clears, so both stages are zero before the reset ends.
   * - tile
     - Write enable of context macro 1 stuck at 1
     - It rewrites the words of the flow being restored, and these are saved
       again before they are next read.
   * - tile
     - Reset term of unit 1's clock gate enable stuck inactive
     - The vector is not cleared by the reset, but the first switch after the
       reset loads zeros before anything reads it.

Exit register hold path
^^^^^^^^^^^^^^^^^^^^^^^

A tile's exit register loads ``exit_next`` at an edge at which a byte's
vector is valid, and holds at every other edge. The mutant inverts bit 1 of
tile 2's register at each edge at which it holds, so the bit toggles while no
byte leaves. The tile's exit valid flop is set at exactly the edges that
load, and those loads are right. The register reaches the ports only in these
ways:

* The egress output register takes it only when the egress queue is empty,
  and ``nfa2_exit_valid`` then follows the tile's exit valid. A toggled bit
  therefore shows on ``nfa2_exit`` only while ``nfa2_exit_valid`` is low,
  where the vector is undefined.
* The egress queue stores it only at edges at which the tile's exit valid is
  high.
* The descriptor's exit flag (bit 41) takes the vector only while the tile's
  exit valid is high.

No register read returns the exit register, and the tile's scan outputs are
tied low in the RTL. A core reset clears the register and holds the egress
output at zero.

Descriptor queue write enable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The queue macro is enabled for a descriptor write or for a pop, never for
both in one cycle, because a ``DESC_LO`` read pops only in a cycle in which no
descriptor waits. With the mutant every pop also writes. It writes lane 0's
descriptor register, which the write mux selects when no lane waits, into
the word at the head, the same word that the pop reads. The changed word
could reach a port in these ways:

* The pop's own read data, returned in ``DESC_LO`` and kept for ``DESC_HI``.
  The macro model returns the word as it was before the edge, so the read is
  right.
* A later read of the same word. The head moves past it at that edge, so it
  is read again only after the tail has come round and a descriptor write
  has replaced it. This also holds with the queue full, where head and tail
  are equal and the next write goes to that word.
* ``DESC_COUNT`` and ``DROP_COUNT``, which follow the pointers and are
  unchanged.

A pop cut off by ``rst_n`` leaves an empty queue. Note that the argument
rests on the read-before-write of the macro models (see :doc:`specification`,
Memories). A macro that returned the new word in a write cycle would show
lane 0's descriptor register in ``DESC_LO``, and the mutant would be caught.

Pending-update buffer way field
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutant writes the way of the buffer's tail entry in every cycle instead
of at a push only. With fewer than eight entries the tail entry is empty.
The search and the macro write take valid entries only, and a push sets the
entry's way again, so the way of an empty entry is never used.

With eight entries the tail entry is the oldest one, and a changed way would
send it to the wrong macro and hide it from lookups. The buffer reaches
eight entries only as follows. Every switch start takes a place, counted over
the buffer's entries, the waiting lookups and the undecided ones, so the
eighth install is pushed at the end of a cycle in which every place is taken
and no lookup can be served. The buffer writes its oldest entry in such a
cycle, unless a directory read to that entry's way takes the macro, and only
then does it hold eight. In the next cycle again no lookup can be served,
and no directory read is pending, because the configuration side runs one
access at a time and issues the next directory read only after the last one
has returned its data. The oldest entry is therefore written with its true
way in the one cycle in which the buffer holds eight, and it leaves the
buffer at the edge at which the mutant changes its way.

A model check of the dispatcher proves that a full buffer always writes its
oldest entry and that the tail entry is empty in every other state, for any
lane traffic and any directory contents, given one directory read at a time.
Without that condition it finds a trace in which two directory reads back to
back leave a full buffer unwritten, which is the case the mutant needs.

Acknowledge synchronizer reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The APB side takes the core's acknowledge through two ``pclk`` flip-flops
(``u_apb.u_acknowledge_sync``), which the APB side's reset clears. With the
mutant they are never cleared and go on sampling the acknowledge through a
``presetn`` reset, so they can hold a 1 into the reset where the RTL's hold
zeros.

Call r1 the first ``pclk`` edge after ``presetn`` falls. The reset
synchronizer asserts the APB side's reset at once, so r1 clears the request
and returns the transfer sequence to idle. The core's request synchronizer
loses the request by the second ``clk`` edge after r1, and the configuration
router drops its acknowledge at the next edge, whether it had acknowledged
already or does so in those two cycles. The router acknowledges only while it
sees the request, so the acknowledge is low from 2.4 ns after r1 until the
APB side raises a new request. Inside the reset the mutant's first stage can
therefore take a 1 at r1 only, and its second stage can hold a 1 until r3 at
the latest. Both stages are zero from r3 on.

``presetn`` held for its minimum of 20 ns spans two ``pclk`` edges, and its
synchronizer releases the APB side at the second edge after ``presetn``
rises. The APB registers are therefore in reset at r1 to r4 and leave it at
r5, or at r4 when both edges of ``presetn`` fall exactly on ``pclk`` edges.
Either way both stages are zero at the first edge out of reset, as the RTL's
are, and a transfer that starts at that edge finds the crossing idle in both.
From then on every ``pclk`` register that the ports depend on equals the
RTL's. The argument needs the acknowledge low at r2, and at the functional
rate it falls at least 7.6 ns before that edge.

Inside the reset the synchronizer reaches only the request fields. They have
no reset and load at every idle edge at which ``apb_sel`` is high and the
crossing is idle, so the mutant can skip a load at r2 or r3 that the RTL
makes. The core takes the fields only at the first ``clk`` edge at which its
synchronized request is high, three ``clk`` periods after the request rises
at most, and the request rises only at an edge that also loads the fields.
Both copies load the same APB inputs at that edge, so the core never sees the
skipped load.

A core reset clears the acknowledge at its first ``clk`` edge, so ``rst_n``
together with ``presetn`` or just after it only makes the acknowledge fall
sooner. ``rst_n`` alone leaves the APB side's reset high, where the mutant is
the RTL, and the APB side's view of the core reset has a synchronizer of its
own without reset. ``apb_ready``, ``apb_rdata`` and ``apb_slverr`` are
registers of the transfer sequence, which resets as before, and the ``pclk``
flip-flops are on no chain in the RTL. Note that the argument also assumes a
core that has been reset since power-up. The router keeps its acknowledge
high only in its acknowledge state, and a core that was never reset can
start with the acknowledge high in another state.

The traces of this mutant's runs also hold every change of ``apb_ready``.
All twelve traces and the bench's logs equal the RTL's. In ``+test=reset``
and ``+test=sweep`` the mutant's stages held a 1 into 7 of 11 and 188 of 281
``presetn`` resets (power-up resets included) and were zero three ``pclk``
periods before the APB side left reset. Both runs were repeated from a copy
of the bench that holds ``presetn`` for 20 ns, released 20 ns before
``rst_n`` when both resets fall. Their traces are equal too, and the stages
were zero one ``pclk`` period before the APB side left reset, from r3 as
above.

Context macro 1 write enable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The four context macros are enabled together for the two save beats, which
write, and for the two restore beats of a hit, which read. With the mutant,
macro 1 (units 8 to 15) also writes in each restore beat. It writes units 8
to 11, which at edges n+8 and n+9 still hold the leaving flow's vectors, into
the word that the beat reads. The changed words could reach a port in these
ways:

* The restore itself. The macro model returns the word as it was before the
  edge, so the restored vectors are right.
* A later restore of the same words. They are the slot of the flow just
  restored, which is now resident. Only a hit for that flow on the same lane
  reads them again, and the flow must first leave the lane. Every switch away
  from a resident flow saves both beats into its slot at n+6 and n+7, before
  its own restore at n+8 and n+9, so the changed words are replaced first.
* A slot freed while its flow is resident, by a directory eviction or by the
  flow's tag on another lane. A tile's slots are taken only by lookups of its
  own lane, and the next such lookup is the resident flow's departure, which
  saves into the slot first. A flow that takes a slot on a miss starts from
  zero and reads nothing.
* A core reset or a flush, which drop the resident flow without a save. Both
  clear every directory entry, so no slot is read before a save has written
  it again.

No register read returns a context word.

Clock gate reset term
^^^^^^^^^^^^^^^^^^^^^

The vector flops of a counter unit are clocked through a clock gate whose
enable includes ``~rst_n``, so that a core reset clears the vector. With the
mutant, unit 1's gate opens during reset only when the unit's own controls
ask for an update. The controls reset to hold at the first reset edge, so the
vector is cleared only if a byte update or a load falls on that edge.
Otherwise it keeps the old flow's value through the reset. The vector is read
in these ways:

* The unit's own update by a byte, and the exit vector of that byte. After a
  core reset no lane has a resident flow, and a lane accepts bytes only after
  a switch. Every switch loads units 8k to 8k+3 at n+9 and units 8k+4 to
  8k+7 at n+10, with the restored vectors or with zeros, and its first byte
  updates the units at n+10. The first switch after a reset is a miss,
  because the directory is empty, so unit 1 loads zeros at n+9, before any
  byte reaches it. The exit register loads only for a byte, after that byte's
  update.
* Unit 2 through the chain. Unit 2 takes bit 63 of unit 1 only when it
  shifts for a byte, and units 1 and 2 load at the same edge.
* The save beats. The first switch after a reset has no old flow and saves
  nothing, and every later save writes vectors loaded since the reset.

The point at which ``rst_n`` falls changes none of this. The switch
sequencer, the byte pipeline and the unit's controls all reset with it, so a
switch that is in its save or restore beats, or a byte that is being
counted, is abandoned, and the first switch after the reset starts again
from edge n. The unit's enable and chain bits clear with the reset, and the
load at n+9 does not depend on them. No register read returns a vector, and
the tile's scan outputs are tied low in the RTL.

A mutant of the comparison between a directory read's way and a pending
write's way survived until the directory walk was added to
``+test=regmap``. The directory reads during its second pass now catch it.

Netlists and other runs
-----------------------

Each result names its run in ``runs/``. ``signoff-4`` is the closing run of
the base revision, one ``make signoff`` from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Run
     - Checks
     - Result
   * - Gate-level runs (the sign-off tool's ``gatesim``)
     - The twelve runs on the synthesized and on the final netlist, each
       from three random start states and from all ones, with the cells'
       functional models and no delays
     - Pass at both levels, 24 of 24 items (``signoff-4``)
   * - Scan shift simulation (``make scan-shift``)
     - A pattern flushed through every chain in shift mode comes out after
       the chain's length, complemented where the chain inverts
     - Pass: 8 tile chains (2,953 flops) and 9 top chains (16,720 flops)
       (``signoff-4``)
   * - Reset view (``make reset-view``)
     - In the RTL, the ``pclk`` side's view of ``rst_n`` (``core_active``)
       changes only at a rising ``pclk`` edge and follows ``rst_n`` by the
       third edge, while ``rst_n`` falls and rises at 24 phases of ``pclk``
       (16 spread over the cycle, and 1, 3, 10 and 30 ps either side of the
       edge). The same target runs the bench on a copy of a synchronizer
       that asserts at once, which must fail.
     - Pass, 96 changes, and the copy fails with 48 changes between edges
       (``signoff-4``). It also failed on the RTL before the plain
       synchronizer.
   * - Four-state run after reset (``make four-state``)
     - From an unknown state and a 40 ns reset of both domains, no control
       output (``nfaL_in_ready``, ``nfaL_exit_valid``, ``apb_ready``,
       ``apb_slverr``, ``scan_out``) is unknown in the 400 ``clk`` cycles
       that follow. The tile's own run checks its four control outputs for
       64 cycles.
     - Pass at both levels (``signoff-4``)
   * - Pending-buffer proof (``make buffer-proof``)
     - A model check of the dispatcher with free lane inputs and free
       directory data: a full pending-update buffer always writes its
       oldest entry and its tail entry is empty otherwise, given one
       directory read at a time. The variant that allows two reads back to
       back must fail, which a bounded check shows at step 11.
     - Proved, and the variant refuted (``release-1``)
   * - ECO benches
     - The bench on the patched RTL of each late revision (see the ECO
       report)
     - Pass in both revisions (``release-1``)

   * - Reset skew (``make reset-skew``, ``tb/rxe_reset_skew_tb.sv``)
     - A reset that falls between edges can reach some flops one edge
       before others, which RTL simulation never shows. The bench builds
       the APB side and the tile's configuration port each from two
       instances whose resets are one edge apart, the held request fields
       from one and the request or pending bit from the other, in either
       order and for several groups of field bits. It sweeps ``presetn``
       and ``rst_n`` over every edge of a write of tile 3's class words 3, 7,
       4, 0 and 200 (876 points), and each write must be performed once or
       not at all: no flush, ``DROP_COUNT`` clear, descriptor pop, other
       register or other tile, and no class word but the one written may
       change. Its self-test puts the reset back on the held fields in
       copies of the two modules (``tests/cases/reset_skew``), and the bench
       must fail on them.
     - Pass, 876 points; the copies fail with 71 failures, as the RTL
       before the fields lost their reset did

``make signoff`` runs the scan shift, four-state, reset-view, reset-skew and
proof checks with the sign-off of both levels.

Stepping B0
-----------

B0's model and bench are ``eco2``'s with only the expected ``ID`` value
changed, to 5, in the bench's register check and in its reference
(``eco/b0/tb.patch``, ``eco/b0/model.patch``). Both checks were written
first and failed on
``eco2``'s sources: the model check on one mismatch, ``ID``, and the bench on
``+test=regmap`` alone, which read ``0x52582004`` where ``0x52582005`` was due
(run ``b0-1``). ``make test`` runs B0's model checks and bench on every
landing (``make eco-bench REV=b0``).

B0 gets every project check that the base gets, on its own layouts, and
two of its own: the drop-in check (outline, pins, macros, grid and bump
sources as ``eco2``'s; its self-test moves one SRAM) and the gated-SRAM
check (every SRAM behind its own gate but the ungated masters that the
settings list; its self-test wires one SRAM past its gate). Sign-off's ``bench``, ``gatesim``, ``coverage``, ``mutants``,
``equiv`` and ``rtl`` run on both B0 configurations; the bench's flow switch
and directory tests (``+test=switch``, ``+test=flush`` and ``+test=regmap`` with its directory read-back)
are among the gate-level runs on B0's netlists.

APB drives of the bench
~~~~~~~~~~~~~~~~~~~~~~~

The bench drives the APB inputs 1 ps after a rising ``pclk`` edge, from one
process that copies the APB task's values to the pins, and records the
transfer's setup, ready and end times at the edge. The sign-off tool builds
the bench in Verilator 5.046, which runs a nonblocking assignment in a task
called from an initial block as a blocking one (its warning
``INITIALDLY``). With the drives right at the edge, some APB registers of a
synthesized top, each a process of its own on ``pclk``, took the new
``apb_sel`` at that edge and others the old one, and B0's synthesized top
failed ``+test=review`` in the tool's gate-level check. Under the
language's event order both forms are the same, and the bench's logs are
byte for byte the same in the simulator. ``make nba-edge``
(``scripts/nba_edge.sv``) shows the order on a bench of two registers: the
simulator gives both the old value at the driving edge, its self-test (a
blocking drive) fails, and Verilator, built with the tool's options, gives
both the new one.

``make gate-bench`` runs ``+test=review`` on each revision's synthesized top
in the simulator, with each tile as its RTL, from unknown registers and from
three random starts (seeds 1 to 3) and all ones drawn over the top and every
instance in it, the tiles and SRAM models included. Its self-test ties the
APB request register's data input low in a copy of the netlist, and the
bench must fail on it. The simulator calls its two-state starts a trial, and
``make start-state`` shows on a small bench that each start reaches a
register of the top's module and a register and a memory of an instance
inside it, with self-tests that must fail.
