Interface
=========

sokcho-rxe sits between the NFA match engine and the rule memory of an
intrusion-prevention processor. It receives one payload byte per lane per
``clk`` cycle, with a flow tag and a 32-bit entry vector, and returns one
32-bit exit vector per accepted byte, exactly seven cycles later. Four lanes
are served by four copies of the partition ``rxe_tile`` (``u_tile0`` to
``u_tile3``). Lane L feeds tile L and only tile L. Firmware loads the
character classes and the counter windows over APB.

This chapter gives everything that is visible at the ports and registers of
``rxe_top``. Timing is stated in rising edges of ``clk`` unless ``pclk`` is
named. An edge at which ``nfaL_in_valid`` and ``nfaL_in_ready`` are both high
*accepts* a byte.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 GHz in functional mode, 100 MHz during scan shift.
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low. Synchronized inside the block.
   * - ``nfaL_in_valid``
     - in
     - 1
     - Lane L offers a byte.
   * - ``nfaL_in_ready``
     - out
     - 1
     - Lane L accepts the byte at the next edge. Combinational from
       ``nfaL_flow``, see below.
   * - ``nfaL_flow``
     - in
     - 16
     - Flow tag of the offered byte.
   * - ``nfaL_byte``
     - in
     - 8
     - Payload byte.
   * - ``nfaL_entry``
     - in
     - 32
     - Entry vector. Bit u allows a repetition of unit u to start at this byte.
   * - ``nfaL_exit_valid``
     - out
     - 1
     - An exit vector is offered. Driven from a register.
   * - ``nfaL_exit_ready``
     - in
     - 1
     - The engine takes the exit vector at the next edge. Expected high.
   * - ``nfaL_exit``
     - out
     - 32
     - Exit vector. Bit u is unit u's window match. Driven from a register.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, asynchronous, active low. Synchronized inside the block.
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB PSEL, PENABLE, PWRITE.
   * - ``apb_addr``
     - in
     - 16
     - APB PADDR, byte address. Bits 1:0 are ignored.
   * - ``apb_wdata``
     - in
     - 32
     - APB PWDATA.
   * - ``apb_rdata``
     - out
     - 32
     - APB PRDATA, valid while ``apb_ready`` is high on a read.
   * - ``apb_ready``
     - out
     - 1
     - APB PREADY. Driven from a register.
   * - ``apb_slverr``
     - out
     - 1
     - APB PSLVERR, valid while ``apb_ready`` is high.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Hold low in functional mode.
   * - ``scan_in``
     - in
     - 9
     - Scan chain inputs. Chains 0 to 7 are on ``clk``, chain 8 on ``pclk``.
   * - ``scan_out``
     - out
     - 9
     - Scan chain outputs.

L is 0 to 3 throughout. All inputs of a lane are sampled on ``clk``. APB
inputs are sampled on ``pclk``.

Counter units
-------------

Each tile holds ``UNITS`` counter units (32 in this revision). Unit u keeps a
64-bit shift vector q. A set bit b means that a live repetition instance has
matched b + 1 bytes. Each accepted byte updates every unit of its lane's tile:

* If the byte is in the unit's class and the unit is enabled, the vector
  shifts up by one. Bit 0 takes the unit's input (the entry bit, or the
  chain bit described below) and bit 63 is lost.
* Otherwise the vector is cleared.

A cycle with no accepted byte leaves every vector as it is. The exit bit of
unit u is the OR of q[lo..hi], where lo and hi are the unit's bounds. A high
bound of 64 to 127 acts as 63, and a window with lo greater than hi is empty.
For a repetition x{n,m} with 1 <= n <= m <= 64, program lo = n - 1 and
hi = m - 1.

Chaining
~~~~~~~~

Set the chain bit of unit u to feed unit u + 1. Unit u + 1 then takes bit 63
of unit u in place of its own entry bit, so the two units form a 128-bit
vector. Chains stay inside aligned groups of four units (4g to 4g + 3), so a
chain spans at most 256 bits. The chain bit of unit 4g + 3 reads as zero and
ignores writes. A chain reports one exit bit at its last unit, the OR of the
windows of all its units, and the exit bits of the other units in the chain
read zero. For x{10,256} over units 4 to 7, for example, program unit 4 with
lo = 9, hi = 63 and units 5 to 7 with lo = 0, hi = 63, and set the chain bits
of units 4, 5 and 6.

Exit timing
~~~~~~~~~~~

The exit vector of a byte accepted at edge E0 is launched at edge E7, so
``nfaL_exit_valid`` is high with that vector in the cycle after E7. It
reflects the vectors after the update by that byte and by every earlier byte
of the same flow. Every accepted byte gives exactly one exit vector, in
order, and none is lost.

Lane handshake
--------------

``nfaL_in_ready`` is the one output that is not driven from a register::

   nfaL_in_ready = (nfaL_flow == resident tag of lane L)
                   & lane enable register & rst_n

It does not depend on ``nfaL_in_valid``. While ``nfaL_in_valid`` is high and
``nfaL_in_ready`` is low, hold ``nfaL_flow``, ``nfaL_byte`` and
``nfaL_entry`` stable. You may drop ``nfaL_in_valid`` at any time.

The lane enable register is low, so ``nfaL_in_ready`` is low for every tag,
in each of these cases:

* The lane has no resident flow (after reset or a flush, until its first
  switch).
* The three cycles after a switch starts (see Flow switch).
* One cycle after the tile asks for a table access slot (see Class table
  access).
* In the previous cycle, the egress queue of the lane held a vector, or its
  output register was stalled by ``nfaL_exit_ready`` (see Exit
  back-pressure).
* A flush is running (see Context flush).

Flow switch
-----------

A flow switch starts in a cycle in which ``nfaL_in_valid`` is high and
``nfaL_flow`` differs from the resident tag (or the lane has no resident
flow), at least five cycles after the lane's previous switch started,
while the pending-update buffer has room for the lane's rank (see Flow
directory). Call the edge at the start of that cycle n
(the edge that accepted the last byte of the old flow, if it came right
before). Then:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - n+1
     - The offered tag becomes the resident tag. ``nfaL_in_ready`` stays low
       through the cycles that start at n+1, n+2 and n+3.
   * - n+1 to n+4
     - The directory looks the tag up. Lanes that start a switch in the same
       cycle read in lane order.
   * - n+5
     - The first byte of the new flow is accepted, if it is still offered.
   * - n+6, n+7
     - The tile saves the old flow's 2,048 vector bits in two beats.
   * - n+8, n+9
     - The tile reads the new flow's two beats, if the directory held it.
   * - n+9, n+10
     - The restored vectors load. The first new byte updates them at n+10.

``nfaL_in_ready`` is therefore low for exactly four cycles per switch when
nothing else stalls the lane: the cycle in which the new tag is first offered,
and the three that follow. The first byte of the new flow keeps its 7-cycle
exit latency. A packet of P bytes with a switch in front of it takes P + 4
cycles, so 64-byte packets use 64 of every 68 cycles on each lane.

A flow that the directory does not hold gets a context slot of its own and
starts from all-zero vectors. The first flow after reset always starts a
switch, whatever its tag, and starts from zero. The cycle in which that
first switch starts depends on the release of the reset synchronizer, so for
it only at least four cycles with ``nfaL_in_ready`` low are guaranteed.

Flow directory
--------------

The directory records where each flow's context is kept. It is two-way set
associative with 256 sets. The set index of tag t is ``t[7:0] ^ t[15:8]``.
An entry holds a valid bit, the tag, the tile and the slot (0 to 31) of the
flow's context. Each tile has 32 context slots. The block keeps, for each
tile, a map of free slots, a replacement pointer, and for each slot the set
and way of the entry that refers to it.

Lookups are served one per cycle. In each cycle the directory serves the
lowest-numbered lane that waits for a lookup, counting a lane whose switch
starts in that cycle as waiting. Each lookup sees the outcome of every lookup
served before it, so the result is as if lookups ran one at a time in that
order. A lookup of tag t for lane L proceeds as follows:

1. **Hit.** A valid entry in set s holds t and tile L. The new flow's slot is
   that entry's slot, and its vectors are restored.
2. **Miss.** Otherwise the lookup installs a new entry. It takes, in this
   order of preference, the way that holds t for another tile (that entry is
   replaced, its tile's slot is freed, and the flow's old context is lost),
   an invalid way (way 0 first), or the way named by the set's age bit
   (directory eviction: the replaced flow's slot is freed and its context is
   lost).
3. **Slot.** A miss takes the lowest-numbered free slot of tile L, counted
   after the slot freed in step 2. If tile L has no free slot, it takes the
   slot at tile L's replacement pointer, skipping the slot of the flow that
   is leaving the lane, and the pointer moves to the slot after the one
   taken (slot eviction: the flow that held the slot loses its directory
   entry and its context). The new flow starts from zero vectors.
4. **Age.** An install into way w sets the set's age bit to the other way.

A tag has at most one valid entry. A flow therefore restores its context
only on the lane where it last ran. A flow seen on another lane starts from
zero there, and its entry moves to the new lane.

A lookup is a *hit* (case 1), a *miss* (case 2 with an invalid way or another
tile's entry, and a free slot), or an *eviction* (case 2 with a directory
eviction, or case 3 with a slot eviction).

A lookup served in cycle c reads the directory macros at edge c + 1 and is
decided at edge c + 3, when its install, if any, enters a pending-update
buffer of eight entries. Every later lookup searches the buffer by set and
way. The buffer writes its oldest entry to its way's macro in each cycle in
which no lookup is served, one entry a cycle. A switch on lane L starts in a
cycle only while the buffer's entries, plus the lookups that wait or are not
yet decided, plus L's rank, are fewer than eight. Each lane thus keeps room
for the lanes ranked ahead of it, whether they start a switch in that cycle
or not. The ranks 0 to 3 are registers, and after ``rst_n`` each lane's rank
is its number. Until then
the new tag is not accepted, because it is not the resident tag. Bytes of a
running flow are not held back by the buffer. This rule only binds with
packets of a few bytes on all four lanes.

A lane waits in a cycle in which it offers a new tag and its five-cycle
spacing has passed, but its switch does not start, and no flush is running.
A lane claims a place at the edge that ends its fourth waiting cycle since
its last switch started, whether or not it offered in every cycle between,
and keeps the claim until the cycle in which its switch starts. At every
edge the lanes are ranked again: lanes with a claim first, the oldest claim
first (lanes that claim at the same edge by number), then the lanes
without a claim by number. A claimed lane's rank therefore never grows, and
a lane that stops offering costs the lanes behind it one place but never
stops them. A lane starts its switch by its eighth waiting cycle since its
last switch, whether it holds ``nfaL_in_valid`` and its tag or drops them
between offers, so a lane that holds them starts at most 8 cycles after its
first waiting cycle, and its first byte is accepted at most 13 cycles after
it. Cycles in which a flush runs are not counted. With no directory read in
flight the bound is 7 cycles. The bound assumes directory reads that start
far apart, as APB keeps them: a transfer takes several ``pclk`` cycles at
100 MHz, over 25 ``clk`` cycles.
Valid and age bits are registers, cleared by reset and by a flush, so the
directory needs no clearing sequence.

Descriptor log
--------------

For each switch, the block builds a 64-bit descriptor. It is written to the
descriptor queue (128 entries) when ``LOG_MASK`` selects both the switch's
kind and its lane, and is discarded otherwise. Descriptors are built at edge n+7 of their switch and
are written one per cycle, the lowest-numbered lane first when several wait. When
the queue is full, the descriptor is dropped and ``DROP_COUNT`` increases.

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15:0
     - New flow tag
   * - 31:16
     - Old flow tag (0 when there was none)
   * - 36:32
     - New flow's slot
   * - 38:37
     - Lane
   * - 40:39
     - Kind: 0 hit, 1 miss, 2 eviction
   * - 41
     - Some exit bit was set for a byte of the old flow's run
   * - 42
     - The lane had a resident flow (0 for the first switch after reset or
       after a flush). When it is 0, bits 31:16, 41, 47:43 and 63:48 are 0.
   * - 47:43
     - Old flow's slot (0 when there was none)
   * - 63:48
     - Bytes accepted in the old flow's run, saturating at 65,535

The old flow's run is every byte accepted for it since its own switch. Four
lanes of 64-byte packets switch about 74 million times per second, far more
than APB can read, so logging every switch is a sampling mode.

Exit back-pressure
------------------

``nfaL_exit_ready`` is expected high. If it is low while ``nfaL_exit_valid``
is high, the vector is held, and vectors still in the pipeline wait in an
egress queue of eight entries behind the output register. ``nfaL_in_ready``
goes low in the next cycle, and it is low in every cycle that follows one in
which the queue held a vector or the output register was stalled. While
``nfaL_exit_ready`` is high, the queue moves one vector a cycle into the
output register. Vectors leave in order and none is lost. Every byte
accepted after that again leaves after exactly 7 cycles.

Class table access
------------------

A table write or read-back needs the tile's class table macro for one cycle.
The tile uses a cycle in which no byte of its lane is at the table stage: an
idle cycle, a switch bubble, or a bubble that it asks for. When it asks, the
lane's ``nfaL_in_ready`` is low for one cycle. Any access in tile t's space
(class words, unit registers or tile status) may cost lane t one such bubble,
and never more than one. Every byte keeps its 7-cycle latency. A byte
accepted before the APB write starts sees the old class word, and a byte
accepted after the APB write has completed sees the new one. For a byte
accepted during the access, the order is free.

A write to a unit register takes effect within a few cycles. Write unit
registers while their lane is idle. For bytes in flight during the write,
each field can take effect at a different byte, so what those bytes do in
that unit is free.

Context flush
-------------

A saved context keeps the vector bits that were built under the unit
registers and class words in force at the time, and a later write to them
changes none of those bits. A flush discards every saved and resident context
of every lane, so that each flow starts again from zero vectors. Write 1 to
``CONTROL`` bit 0 to start it. The write ends with ``apb_ready`` once the
flush is done, so no polling is needed.

Call F the edge at which the core starts the flush, during the ``CONTROL``
write. Then:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Action
   * - F
     - No switch starts in a cycle that begins at F or later, until D. A
       lane whose switch is held this way does not wait for a lookup.
   * - F+1
     - Every lane enable register is low. The last byte of a lane can be
       accepted at F+1. It and every earlier byte leave normally, with their
       exit vectors seven cycles after acceptance, back-pressure included.
   * - D
     - Once no lane is in a switch (``STATUS`` bits 7:4 clear), no lookup
       waits or is undecided and the pending-update buffer has written its
       last install, and two cycles after that, every lane loses its
       resident flow, every directory entry becomes invalid, every tile's
       slots become free and its replacement pointer returns to slot 0. D
       comes at most 13 cycles after F. A switch can start again in the
       cycle that begins at D.
   * - D+1
     - The write then ends like any core access.

After D each lane behaves as after reset. The first flow offered starts a
switch whatever its tag, nothing is saved for it, and its lookup misses (or
evicts, when more than two lanes offer tags of one set), so its vectors start
from zero. Its descriptor has bit 42 at 0. The runs that were resident at F
end without a descriptor. The descriptor queue, ``DROP_COUNT``, ``LOG_MASK``,
the unit registers, the class table and each lane's wait count, claim and
rank for room are kept. The context macros keep
their contents, but no directory entry refers to them any more, and the
slot-to-entry maps need no clearing because every slot taken after D records
its entry before anything can evict it.

The flush does not wait for the egress queues, so it ends on time under exit
back-pressure too. Once the core has started a flush it always runs it to D.
If ``presetn`` falls during the write, the write ends without a response and
the flush has run once or not at all. If ``rst_n`` falls, the reset discards
at least as much, and the write ends as the table under Resets gives. A
``STATUS`` read after the flush can already show resident flows again,
because each lane switches on its next byte. An ``ID`` revision of 2 or more
tells firmware that ``CONTROL`` exists.

Reprogramming a counter unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With traffic running, reprogram unit u of tile t in this order:

1. Write unit u's register with its old fields and enable 0.
2. Write it again with the new low bound, high bound and chain bit, still
   with enable 0.
3. Write the class words that change column u.
4. Write ``CONTROL`` with bit 0 set.
5. Write unit u's register with the new fields and enable 1.

Once step 1 has taken effect, every byte clears unit u's vector, because a
disabled unit keeps no bit. A byte that was already in the pipeline at step 1
has left it long before step 2 lands, because an APB transfer takes far longer
than the seven-cycle pipeline, so no old vector is ever judged against the
new window. The flush then discards every context saved under the old rule,
and contexts saved between steps 4 and 5 hold zeros for unit u.

For a chain, reprogram the whole aligned group of four as one: disable every
unit of it in step 1, and in step 5 enable the units from the highest to the
lowest, so that no instance shifts out of an enabled unit into one that is
still disabled. To reprogram units in several tiles, do steps 1 to 3 in each
tile, one flush, and then step 5 in each tile.

The flush discards every repetition in progress on every rule and every tile.
That can miss a match that spans the reprogramming, but it never gives a
false exit. If any step ends with ``apb_slverr``, the core was reset: load
every unit register and class word again. If ``presetn`` falls during the
sequence, repeat it from step 1.

Configuration registers
-----------------------

All registers are 32 bits wide and sit behind the clock crossing, so every
access takes several ``pclk`` cycles. Unmapped addresses read as zero and
ignore writes. Writes to read-only registers are ignored. In ``LOG_MASK``,
``DESC_COUNT``, ``STATUS``, the directory entries, the unit registers and the
tile status, every bit outside the fields listed reads as 0.

.. list-table:: APB map
   :header-rows: 1
   :widths: 18 12 70

   * - Address
     - Access
     - Register
   * - 0x0000
     - RO
     - ``ID``: [31:16] 0x5258, [15:8] ``UNITS``, [7:0] revision 2
   * - 0x0004
     - RW
     - ``LOG_MASK``: [0] log hits, [1] log misses, [2] log evictions,
       [11:8] log lanes 0 to 3. Reset 0.
   * - 0x0008
     - RO
     - ``DESC_COUNT``: [7:0] descriptors in the queue
   * - 0x000C
     - RW
     - ``DROP_COUNT``: descriptors dropped, saturating. Any write clears it,
       and wins over a drop in the same cycle. Reset 0.
   * - 0x0010
     - RO
     - ``DESC_LO``: bits 31:0 of the oldest descriptor. The read removes it
       from the queue. Reads 0 when the queue is empty, and then sets
       ``DESC_HI`` to 0.
   * - 0x0014
     - RO
     - ``DESC_HI``: bits 63:32 of the descriptor that the last ``DESC_LO``
       read removed. Reset 0.
   * - 0x0018
     - RO
     - ``STATUS``: [3:0] lane has a resident flow, [7:4] lane is in a switch
       (edges n+1 to n+9)
   * - 0x001C
     - WO
     - ``CONTROL``: [0] flush. Writing 1 discards every saved and resident
       context (see Context flush), and the write ends once that is done.
       Writing 0 has no effect. Reads as 0.
   * - 0x1000 to 0x1FFC
     - RO
     - Directory entry of way addr[10] and set addr[9:2], see below
   * - 0x4000 + 0x1000 t
     - RW
     - Tile t's space, t = 0 to 3, word address a = addr[11:2]

``ID`` [7:0] gives the revision of the block. Each revision keeps what the
revisions below it add, so test the field against the lowest revision that
has what your firmware uses. A read that ends with ``apb_slverr`` returns 0
and carries no revision, so repeat it.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 14 14 72

   * - ``ID`` [7:0]
     - Revision
     - Adds
   * - 2
     - base
     - Context flush through ``CONTROL`` bit 0
   * - 3
     - ``eco1``
     - Unbounded repetition, in which a high bound of 127 gives x{n,}
   * - 4
     - ``eco2``
     - Overrun flag in tile status bit 9
   * - 5
     - B0
     - Nothing at the ports or in the registers: every SRAM clock but the
       flow directory's is gated by its enable, for lower power. Firmware
       treats it as revision 4.

With a revision of 3 or more, a high bound of 127 gives x{n,}, and below 3 it
acts as 63. Firmware that wants a window that ends at bit 63 must therefore
write a high bound of 63, never 64 to 127, in every revision. With a revision
of 4 or more, tile status bit 9 is the overrun flag, and below 4 it is a
spare bit that reads 0.

Directory entries read as [15:0] tag, [17:16] tile, [22:18] slot and [31]
valid. An invalid entry reads as 0, and 0x1800 to 0x1FFC read as 0.
Entry (way w, set s) is at 0x1000 + 0x400 w + 4 s. A directory read takes a
cycle in which no lookup is served, ahead of a pending-buffer write to the
same way, which then slips by one cycle. It returns the entry as a lookup
would see it at that time, buffered installs included.

.. list-table:: Tile space (word address a)
   :header-rows: 1
   :widths: 18 12 70

   * - a
     - Access
     - Register
   * - 0x000 to 0x0FF
     - RW
     - Class word of byte value a: bit u set means byte a is in unit u's
       class. Unknown after power-up. Load every word before use.
   * - 0x100 to 0x11F
     - RW
     - Unit register of unit a - 0x100: [5:0] lo, [14:8] hi, [16] chain,
       [24] enable. Reset 0.
   * - 0x120
     - RO
     - Tile status: [5:0] ``UNITS``, [8] a switch sequence of lane t is
       running (edges n+2 to n+8)

Clock crossing and APB timing
-----------------------------

An APB transfer raises a request that is synchronized into ``clk`` by two
flip-flops, performed there, and acknowledged back through two ``pclk``
flip-flops. ``apb_ready`` rises for one ``pclk`` cycle at the end of the
transfer, in its access phase. The block starts the request in the setup
phase, so ``apb_enable`` only marks the phase. A transfer takes several
``pclk`` cycles. The next transfer can start as soon as the previous one
ends, and waits inside the block until the crossing is idle. ``apb_ready``
is a register, so it falls at the first ``pclk`` edge after ``presetn``
falls.

Resets
------

``rst_n`` resets the core: lanes, tiles, directory, descriptor queue,
registers and the core side of the crossing. ``presetn`` resets the ``pclk``
side of the crossing only. Each reset is asserted at once and released
through a two-stage synchronizer of its own clock. The ``pclk`` side reads the
state of ``rst_n`` through a two-flop synchronizer of its own, for its fall
as well as its rise, and acts on a fall by the fourth ``pclk`` edge after it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Every ``nfaL_in_ready`` goes low at once. Exit vectors in flight are
       lost, ``nfaL_exit_valid`` falls at the next edge, the descriptor queue
       and the directory are emptied, and unit registers clear. The class
       table keeps its contents, except that a class word under a write cut
       off by ``rst_n`` is unknown until it is rewritten.
   * - APB access that starts while ``rst_n`` is low
     - Ends with ``apb_slverr`` high and has no effect.
   * - ``rst_n`` falls during an APB access
     - If the core had not acknowledged the access when ``rst_n`` fell, the
       access ends with ``apb_slverr`` high and has no effect that outlasts
       the reset (a class word under a write cut off by the reset is
       unknown). If the core had acknowledged it, the access either completes
       or ends with ``apb_slverr``, and it was performed exactly once. It is
       never performed a second time after the reset.
   * - APB access that starts within three ``pclk`` periods after ``rst_n``
       rises
     - Either ends with ``apb_slverr`` high and has no effect, or completes,
       because the release reaches the ``pclk`` side through a synchronizer.
   * - ``presetn`` low
     - ``apb_ready`` is low. An open access ends without a response, and it
       has been performed once or not at all, never twice (a write may or may
       not have landed, and a ``DESC_LO`` read removes at most one
       descriptor).
   * - First ``pclk`` edge after either reset
     - A transfer that starts at the first edge after ``presetn`` rises
       completes. One that starts at the first edge after ``rst_n`` rises
       falls in the three-period window above. Either way it ends with
       ``apb_ready`` and is never lost.

Hold ``rst_n`` low for at least 40 ns (four ``pclk`` periods, 50 ``clk``
periods) and ``presetn`` for at least 20 ns (two ``pclk`` periods, 25 ``clk``
periods), with both clocks running. ``rst_n`` needs the longer time because
the ``pclk`` side learns of it through a synchronizer and must drop an open
request before the core leaves reset. The first flow after ``rst_n`` starts a
switch on each lane, whatever its tag.

Scan
----

Chain k (0 to 7) passes chain k of tiles 0 to 3 in order and then the top's
``clk`` flip-flops. Chain 8 holds the ``pclk`` flip-flops. Reset
synchronizers are not on any chain. Scan flip-flops invert their data (the
kit's scan cell has only an inverted output), so a pattern comes out
complemented after an odd number of inversions along its chain. The parity
of each chain is listed in :doc:`integration`.
