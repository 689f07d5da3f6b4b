Design review
=============

The plan was reviewed before design work started. The review took only the
customer's requirements and the plan, worked concrete cases through them
(areas and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, the design's own hazards) and kept
only faults that it could show with a failing case. The plan was then fixed,
and :doc:`specification` and :doc:`interface` describe the fixed design.
Findings 20 to 22 came from a second reading of the plan. Finding 22 changes
the architecture (a context flush), so its change was reviewed in the same way
before its RTL was written, and that review's findings follow the first table.

The last column names the testbench runs described in :doc:`verification`
and the layout runs and reports that check the rest.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 6-bit high bound has no spare code for the unbounded ECO, because
       all ones (63) is also a real bound. After the ECO a unit set for
       x{2,64} (window 1 to 63), or the lower unit of a chained x{50,100},
       holds bit 63 and its exit stays high where it must fall. Equivalence
       against the patched RTL cannot show this.
     - serious
     - The high bound is 7 bits in the base revision, 64 to 127 act as 63,
       and after the ECO only 127 means unbounded.
     - +test=review (high bounds of 63 and of 64 to 127 in the base
       revision), and in the ``eco1`` revision its ECO checks (x{2,64} with
       high bounds 63, 64 and 126, a four-unit x{10,256}, unbounded units
       held through 300 matching bytes), which fail on the base RTL
   * - 2
     - Units restored on the same edge as the unit below them (units 4 to 7
       all load in beat 1 at n+10) shift in bit 63 of that unit's flop, which
       still holds the old flow. A live instance is lost, or one from the
       other flow becomes a false match.
     - serious
     - The chain input is bit 63 of the lower unit's source (restore bus or
       flop), and chains stay inside aligned groups of four.
     - +test=review (a chained repetition across a restore, in both
       directions and in both beats)
   * - 3
     - Four lanes switch in step on one single-port directory. With each read
       after the previous install, lane 3's slot reaches its tile after n+8
       and its switch takes five cycles (3,751 bytes per 1,000 cycles). With
       all reads first, two new tags in one full set take the same way and
       the second install overwrites the first.
     - serious
     - The directory address comes from the port's tag in the mismatch
       cycle, reads go in lane order at n+1 to n+4, victim slots are chosen
       before the read returns, and installs wait in a pending-update buffer
       that each lookup searches.
     - +test=switch (four lanes in step into full tiles, four new tags in
       one set, then hits), +test=workload (four-cycle switches on four
       lanes in step)
   * - 4
     - A class table write or read-back that takes the macro at an arbitrary
       edge either loses the read of the byte at E1 or holds that byte for
       an eighth cycle.
     - serious
     - The tile uses an idle cycle or a switch bubble, or asks the top for a
       bubble and takes the macro when it reaches E2.
     - +test=table (at most one bubble per access, every exit on time),
       +test=stall (one stall cycle per table write at full rate)
   * - 5
     - The kit's models of fakeram7_256x32 and fakeram_256x64 OR each write
       into the word and read unknown data when not enabled. A directory
       replacement stores the OR of two entries, and a class word reload
       cannot clear a bit.
     - serious
     - The project writes plain-overwrite models of all four macros and
       names them in the sign-off configurations. Directory valid bits are
       registers.
     - +test=switch and +test=regmap (directory evictions and
       invalidations), +test=table (class word reloads that clear bits),
       four-state run after reset
   * - 6
     - A reset of one side during an APB access has no defined outcome. A
       2-cycle ``rst_n`` pulse after the core took a request performs it again
       after the reset, so a ``DESC_LO`` read removes two descriptors. A
       ``presetn`` pulse while a table read waits for its bubble leaves the
       old acknowledge to the next transfer, which returns wrong data
       without an error.
     - serious
     - The core reset is seen on the ``pclk`` side. An access open when
       ``rst_n`` asserts ends with ``apb_slverr``, one cut by ``presetn`` is
       performed once or not at all, and none is performed twice. Each reset
       is held at least 20 ns, which covers the other side's synchronizer
       and the longest open core access.
     - +test=sweep (each reset alone and both together at 20 ns, in every
       ``clk`` cycle of a class table write to tile 3 and of a ``DESC_LO``
       read), +test=reset (twelve resets from a random state inside open
       accesses, each followed by an access at the first ``pclk`` edge)
   * - 7
     - The resident tag resets to a value that a flow can carry, so a first
       packet with that tag skips its switch and uses vectors that were never
       cleared (gated vector flops do not clock in reset). When ``rst_n``
       falls with valid high, ready still comes from flops that have not yet
       reset.
     - serious
     - A resident-valid bit cleared by reset, clock gates enabled during
       reset, and ready ANDed with the raw ``rst_n``.
     - +test=reset (first flows after ``rst_n`` with tag 0, the reset
       value, and with the old tag, ``rst_n`` low mid-packet with valid
       high), +test=switch (lane 0's first flow with tag 0), four-state run
       after reset
   * - 8
     - The ready path as first drawn (input buffer, 16 XNORs, NAND4 and NOR4
       tree, stall AND, output buffer) takes about 190 ps in LVT at SS,
       against 175 ps less the 5% derate, 167 ps, with the driving cell
       inside it.
     - serious
     - A per-lane accept register beside the pins, so that ready is a bare
       equality ANDed with the registered enable and ``rst_n``, in SLVT
       where needed.
     - trial placement report_checks nfaL_flow to nfaL_in_ready at SS
   * - 9
     - After a one-cycle drop of ``nfaL_exit_ready``, the next bytes leave
       after eight cycles.
     - minor
     - Ready stays low until the egress queue is empty. The queue holds the
       bytes in flight and one more, eight entries.
     - +test=backpressure (drops of 1 and 20 cycles mid-packet, on four
       lanes in step and on each lane alone, and random drops), +test=mix
   * - 10
     - Four lanes of 64-byte packets switch about 74 million times a second,
       far more than APB can read, so a full log loses descriptors without
       trace.
     - minor
     - ``LOG_MASK`` selects which switches are logged, and drops are counted
       in ``DROP_COUNT``.
     - +test=review and +test=workload (queue filled past 128, drops equal
       to the model's), +test=regmap (full queue and the ``DROP_COUNT``
       clear)
   * - 11
     - Hold at the about 1,100 macro inputs of a tile would need about five
       delay buffers each.
     - minor
     - The SRAMs are clocked about 30 ps ahead of the array's flops.
     - tile CTS hold report at FF (count of hold buffers)
   * - 12
     - A flow seen on another lane hits the other tile's entry and restores a
       slot of the wrong tile.
     - minor
     - A hit needs the tile to match. The other tile's entry is replaced and
       its slot freed.
     - +test=switch (flows seen on another lane, two lanes taking one new
       tag in the same cycle), +test=mix (tags shared between lanes)
   * - 13
     - A fifth unit in a chain falls outside the group OR.
     - minor
     - Chains only inside aligned groups of four. The chain bit of unit
       4g+3 reads zero and ignores writes.
     - +test=review (chain bits set on five units in a row), +test=regmap
       (the chain bit of unit 4g+3 after a write of ones)
   * - 14
     - With one orientation for both columns, one pair of context macros has
       its pins toward the tile edge rather than the array.
     - minor
     - Only the west pair is mirrored.
     - tile floorplan check
   * - 15
     - Below about 2,200 um2 of standard cells, a 1.3:1 outline at 46% is
       shorter than the stack of two context macros.
     - minor
     - The stack sets the tile height.
     - tile floorplan check
   * - 16
     - A class table near the west edge forces its wires to escape over the
       west context macros.
     - minor
     - The class table is placed in the middle of the array.
     - global route congestion map
   * - 17
     - The sign-off utilization figure counts the macros and reads about 74%
       for a tile at the planned 46%.
     - minor
     - The project measures standard-cell area over core area less macro
       area with its own script.
     - tile floorplan check
   * - 18
     - The 3% drop limit applies to the sum of a tile's drop and the top's.
       A tile's own drop is about 0.3% to 0.5%, while the top's macros alone
       put about 1.6 W/mm2 on it, so neither level can take the whole limit.
     - minor
     - 0.5% inside a tile and 2.5% at the top, with each bump given as a
       pad-sized group of source points.
     - signoff ir (at each level)
   * - 19
     - Freeing an evicted slot's entry needs that slot's set and way (128
       entries of 9 bits), which the top's size estimate leaves out.
     - minor
     - No change of design. The map is part of the dispatcher and is counted
       at trial synthesis.
     - +test=switch (slot evictions in every tile), +test=regmap (a walk of
       every directory set with slot evictions), trial synthesis
   * - 20
     - Stalling a lane by inverting one bit of the accept register lets a
       different flow's byte in. With flow 0x0010 resident and bit 0
       inverted during a bubble stall, the accept register holds 0x0011, and
       a byte of flow 0x0011 offered then is accepted without a switch and
       updates the vectors of 0x0010. During an egress stall the same match
       admits a byte every cycle until the egress queue overflows.
     - serious
     - The accept register always holds the true resident tag, and every
       stall acts only through the registered enable. The ready path gains
       no gate.
     - +test=stall (the resident tag and its 16 one-bit neighbours probed
       in every cycle, 0x0011 offered in a table bubble and in an exit
       stall)
   * - 21
     - The APB side saw the core reset through a reset synchronizer that
       ``rst_n`` asserts at once, and its state machine, ``apb_ready`` and
       ``apb_slverr`` read that output as data without being reset by
       ``rst_n``. When ``rst_n`` falls inside the setup window of a ``pclk``
       edge, those flops can take different values, and an access can
       complete without error although it never ran. No zero-delay
       simulation shows this, and the crossing check took it as a reset
       scheme.
     - serious
     - The APB side reads ``rst_n`` through a plain two-flop synchronizer on
       ``pclk``, without a reset of its own, for the fall as well as the
       rise. It acts by the fourth ``pclk`` edge, so ``rst_n`` must be held
       40 ns. The crossing is listed as a synchronizer.
     - reset-view check (fails on the old synchronizer), +test=sweep
       (``rst_n`` falling at offsets across each ``pclk`` period of an open
       access), crossings
   * - 22
     - A flow saved under an old rule keeps that rule's bits. Flow F is saved
       with bit 10 of unit 5 set, firmware disables unit 5, writes a new
       class column and the window 11 to 20 and enables it. When F returns,
       its entry hits, bit 10 is restored and shifts to bit 11 on the first
       byte of the new class, and the exit bit rises for a repetition that
       never started. Only a core reset discarded such contexts.
     - serious
     - A flush command (``CONTROL`` bit 0) stalls the lanes, waits for every
       switch and lookup to finish and the buffer to drain, and then drops
       every resident flow, directory entry and slot at one edge. The
       interface gives the firmware sequence for reprogramming a unit.
     - +test=flush (the case above, with and without traffic on the other
       lanes, and a flush during switches)

Review of the context flush
---------------------------

The flush was reviewed from the requirements, the specification and the
proposed change alone, before its RTL was written. The review worked a flush
against every edge of a switch, a table bubble, exit back-pressure, an open
APB access and each reset, and the firmware sequence. Findings that it found
sound are left out.

.. list-table::
   :header-rows: 1
   :widths: 4 44 26 26

   * - #
     - Case
     - Fix
     - Covered by
   * - F1
     - A lane whose switch the flush holds must not wait for a lookup. If it
       did, it would be served in every cycle, the buffer would never drain
       and the flush would never end.
     - A held lane does not count as a candidate for the lookup, exactly as
       a lane held by the buffer.
     - +test=flush (flush during switches)
   * - F2
     - The edge at which the lanes stop and the edge of the discard were not
       defined, and the bench needs them.
     - The interface defines F, F+1 and D, and bounds D by F+13.
     - +test=flush
   * - F3
     - If ``presetn`` cut the flush's APB write and the core abandoned the
       flush, the lanes could stay stalled for good.
     - Once started, the flush always runs to its discard.
     - by construction in the dispatcher; not simulated
   * - F4
     - Resetting the new synchronizer of ``rst_n`` on the APB side breaks an
       interface row either way: to 0, the first access after ``presetn``
       ends with an error; to 1, an access can start into a core in reset
       and still take effect.
     - The synchronizer has no reset.
     - +test=reset, +test=sweep, four-state run
   * - F5
     - The text that an access ends with ``apb_slverr`` whenever ``rst_n``
       falls before ``apb_ready`` no longer holds: an access acknowledged
       just before the fall completes normally.
     - The interface's reset table gives both outcomes.
     - +test=sweep
   * - F6
     - The 20 ns reset length, the crossing table and the integration notes
       no longer held.
     - 40 ns for ``rst_n``, 20 ns for ``presetn``, derived in the
       specification.
     - +test=sweep, +test=reset at 40 ns
   * - F7
     - Writing enable 0 and the new window in one write lets a byte already
       in the pipeline meet the new window with an old vector.
     - The firmware sequence disables the unit first and writes the new
       fields in a second write.
     - +test=flush follows the sequence
   * - F8
     - In a chain, an instance can shift from a newly enabled unit into one
       that is still disabled and be lost.
     - Reprogram the aligned group as one and enable it from the highest unit
       down.
     - interface text; not simulated
   * - F9
     - The lane enable must stay low from the discard to the lane's next
       switch, or a byte of the old resident tag meets stale vectors.
     - The discard clears the resident bit and the accept register, and the
       stall lasts through the discard edge.
     - +test=flush (old tag held on the port through the flush)
   * - F10
     - Exit bits of bytes taken before the flush arrive after the discard,
       so the first descriptor after it could show bit 41 with bit 42 at 0,
       and old tag, slot and run count.
     - Without an old flow, the exit flag is built as 0, and the discard
       clears the accept register and the run count.
     - +test=flush (first descriptor of each lane)
   * - F11
     - Firmware cannot tell whether ``CONTROL`` exists, because an unmapped
       write ends without error.
     - The ``ID`` revision is 2.
     - +test=regmap

Review of the revision field
----------------------------

The revision field of ``ID`` and its ECO at the top were reviewed after the
RTL and both late tops were built, from the requirements, the specification
text of each revision, the patches and the routed netlists. The review
proved with its own solver runs that each bit of both netlists takes its tie
cell exactly on an ``ID`` read and its old next state otherwise, for either
value of the tie cell, so every value of the field can be set by metal
alone. It found that an ``ID`` read cannot return a mix of old and new bits,
because all 32 read data bits load at one edge and are held while the
acknowledge crosses. The findings below were faults of the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 44 26 26

   * - #
     - Case
     - Fix
     - Covered by
   * - R1
     - The interface said that each revision keeps everything of the ones
       below it. Firmware written for the base that sets a high bound of
       127 for x{2,64} reads revision 3 as new enough, and then gets x{2,}.
     - The interface tells firmware to write a high bound of 63, never 64
       to 127, in every revision.
     - interface text; the ``eco1`` checks of x{2,64} with bounds 63, 64
       and 126
   * - R2
     - The README said that the top keeps its routed layout in all three
       revisions and that ``ID`` cannot tell them apart.
     - The README describes the top's change.
     - README
   * - R3
     - Release 1.0's ``eco1`` and ``eco2`` read revision 2, which the
       revision table does not allow for.
     - The README says so under its open items.
     - README
   * - R4
     - The new tops of ``eco1`` and ``eco2`` had not yet passed a whole
       sign-off run.
     - The release run of release 1.1 signs off all six configurations.
     - runs ``release-2`` and ``release-3``
   * - R5
     - The sign-off configuration of ``eco2`` said that two bits move. Three
       do.
     - The comment says three.
     - none needed
   * - R6
     - The box given for the spare tie cells left out the cells of bit 0.
     - The box is from the final DEF.
     - none needed
   * - R7
     - An ``ID`` read that ends with ``apb_slverr`` returns 0, which
       firmware could take for revision 0 and so turn off the flush,
       x{n,} and the overrun flag.
     - The interface says that such a read carries no revision and must
       be repeated.
     - +test=sweep (reads that end with ``apb_slverr``)
   * - R8
     - The top's limit of 40 added cells stood only in the configuration
       and the Makefile, not in the specification's ECO limits.
     - The specification's table lists the top's limits of both revisions.
     - none needed
   * - R9
     - ``runs/signoff.csv`` still held the top's setup and hold slack from
       before the top's RTL change (3.9 and 1.6 ps), while the README and
       ``release-3`` give +7.3 and +3.9 ps; the record check's band of 2% of
       the period hid the difference.
     - Every configuration is recorded again, in runs of their own, since
       a release run may not record: the base top now reads +7.3 and
       +3.9 ps (``b0-2``). After the release run of 2.0, in its clone and
       with its tile reports beside, the released tops' power was recorded
       again (the base top's row from 220.494 to 220.829 mW), and all 120
       rows lie within 0.1% of that run's reports.
     - ``b0-2``, ``release-4``

Review of the room turn
-----------------------

The room rule let a higher lane wait without bound: with lanes 0 to 2 sending
one-byte packets of new flows back to back, lane 3 never found room. A turn
first bounded the wait of a lane that held its offer, and the ranks that
replace it (:doc:`interface`, Flow directory) bound it for a lane that drops
its valid between offers too. The turn was reviewed
before its layout was signed off, from the requirements, the plan, the
interface chapter and the dispatcher's RTL. The review worked all four lanes
with one- and two-byte packets, lanes that switch together into one set, a
flush and ``rst_n`` while a lane holds the turn, directory reads during a
drain, the throughput goal and the paths from the lane ports. It found no
fault in the rule, no path from one lane's port to another lane's start, no
deadlock, and no change to the throughput (3,764 bytes a kcycle) or to the
order of set-mates and descriptors.

.. list-table::
   :header-rows: 1
   :widths: 4 44 26 26

   * - #
     - Case
     - Fix
     - Covered by
   * - T1
     - The bench predicted switch starts from the room rule alone, so the
       turn failed ``+test=regmap`` and ``+test=switch`` with "in_ready low
       with nothing to stall the lane", and the documents did not state the
       turn.
     - The bench follows the turn and checks the bound in every run; the
       interface chapter and the integration notes state the turn.
     - Every bench run; ``+test=room``
   * - T2
     - A first bound of about 35 cycles was three times too large. After
       the turn is taken at most two other lookups wait, so the first
       holder's drain takes at most 6 cycles (7 with a directory read), and
       each later holder starts within a few writes of the one before.
     - The interface chapter states the ranks' bound: a switch starts by
       the lane's eighth waiting cycle since its last switch (seventh with
       no directory read in flight), for directory reads as far apart as
       APB keeps them. The bound is not proved on the RTL.
     - ``python3 model/check_model.py`` (its search of every reachable
       state of the room rule and the ranks, with offers dropped and raised
       freely); the bench's bound check; ``formal/room_bound``
   * - T3
     - A lane that drops ``nfaL_in_valid`` for one cycle in every five
       while it waits restarts its count each time and never takes the
       turn.
     - The turn is replaced by ranks. A lane keeps its wait count and its
       claim across cycles without an offer, until its switch starts, and
       claimed lanes rank first, oldest claim first.
     - ``+test=room`` rounds with lane 3's valid in three cycles of four
       and in every other cycle; the model's lane 3 cases and its search

Review of stepping B0
---------------------

The section of the plan on stepping B0 was reviewed once, before design
work, from the requirements, the plan and the released block. The review
found the four faults below, all where the change meets the released
wrappers, the clock-tree step, the directory logic and the build, and no
fault of B0 in reset, scan shift, class table access and read-back, flush,
back-to-back switches or exit back-pressure. The last column names the run
that closes each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - Case
     - Finding
     - Change
     - Run
   * - B1
     - The array's clock gate ``rxe_clock_gate`` is an ``ICGx1``, which
       cannot drive an SRAM clock pin of 25 fF within 60 ps at TT or the
       macro's 227 ps at SS, and ICG cells are on the don't-use list.
     - ``rxe_macro_clock_gate``, a wrapper of its own around
       ``ICGx8DC_ASAP7_75t_L``, instantiated by name: the one exception to
       the don't-use list, in B0 only. The layout's resizer keeps the
       base's list, so the array's gates stay ``ICGx1``.
     - ``signoff run`` with ``clocks`` and ``electrical`` on both B0
       configurations (``b0-2``, ``release-4``); the SRAM clock pin slews
       in the specification
   * - B2
     - The clock-tree step collects the SRAMs from the clock net's pins
       alone, so behind their gates it would take none off the tree and
       the SRAMs would lose their lead; widening the search by master name
       would wire each SRAM past its gate.
     - The step finds each SRAM through the gate that drives its clock pin,
       hangs the gate's clock pin where the SRAM keeps its offset, stops on
       an SRAM that is not behind a gate unless the settings list it as
       ungated, and never wires an SRAM pin to the tree. The project check
       ``gated-macros`` judges the final layouts, and refuses a copy with
       an SRAM wired past its gate.
     - the clock-tree logs (5 of 5 SRAMs a tile, 1 of 3 at the top), the
       clock figures and the hold buffers on SRAM inputs (``b0-1``,
       ``b0-2``); ``gated-macros`` on the final layouts (``release-4``)
   * - B3
     - The directory ways' enable holds ``switch_start``, the lanes' port
       tag compare, on the top's tightest path; a gate samples its enable a
       gate delay before the way's pin, so the path would lose 30 ps or
       more, and a missed enable reads a stale entry.
     - The ways stay ungated. The gate cell's enable setup at SS (77 to
       95 ps) exceeds the way's (50 ps), so setup at the gate's enable
       cannot close with its clock pin at the way's lag on a path of
       +7.3 ps. The cost is the ways' 2 x 3.36 mW of internal power.
     - ``rxe_top_b0`` setup at SS and flat timing at SS (``b0-2``,
       ``release-4``); the bench's switch and directory tests on B0's
       netlists (``gatesim``, passing on both netlists in ``release-4``)
   * - B4
     - Writing B0 into the frozen source would change the base's netlist
       and stop the late revisions' patches from applying, and a shared
       change to the clock-tree step or the don't-use list would change
       the base's tree.
     - B0's sources are the frozen tree with the patches of ``eco1``,
       ``eco2`` and B0 applied, its new module is a new file, it has design
       files and settings of its own, and every flow change is a B0
       setting. The base's clock-tree stage, run with the old and the new
       scripts on the base's placed tile and top, wrote the same databases
       byte for byte (``b0-1``).
     - ``make signoff SIGNOFF_FLAGS=--release`` with B0 added
       (``release-4``): the twelve final DEF and GDS files of base, ``eco1``
       and ``eco2`` equal release 1.1's byte for byte, and the six released
       configurations sign off
