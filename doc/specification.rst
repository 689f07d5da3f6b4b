Specification
=============

sokcho-rxe is the bounded-repetition counter array of a network
intrusion-prevention processor. It sits behind the NFA match engine and keeps
count of the repetitions x{n,m} of the rule set, for four lanes of payload at
one byte per lane per ``clk`` cycle. ``clk`` runs at 1.25 GHz, four times the
312.5 MHz MAC clock. The block is built in the ASAP7 PDK from about 120,000
placed cells and 23 SRAM macros, and the chip carries ten copies of it.

What the block shows at its ports and registers is given in :doc:`interface`,
and that chapter wins wherever this one reads differently. This chapter
describes how the block is built and derives its main sizes and margins.

Function
--------

Lane L of the engine feeds tile L and only tile L. With each byte the engine
sends a 16-bit flow tag and a 32-bit entry vector, whose bit u marks that a
repetition counted by unit u may start at this byte. The tile returns one
32-bit exit vector per byte, seven cycles after the byte was accepted.

A counter unit holds a 64-bit shift vector. Each set bit is a live instance
of the repetition, and bit b means that the instance has matched b + 1 bytes.
A byte in the unit's class shifts the vector up and puts the entry bit into
bit 0, a byte outside the class clears it, and a cycle without a byte leaves
it alone. The unit's exit bit is the OR of the vector over its window, from
the low bound to the high bound. Up to four units of an aligned group chain
into one 256-bit vector for bounds up to 256.

Each tile serves many flows in turn. At a packet boundary the tag changes, and
the tile saves the old flow's 2,048 vector bits and restores the new flow's in
two beats, while the lane stalls for four cycles.

Levels
------

``rxe_top`` holds four copies of the hardened partition ``rxe_tile``
(``u_tile0`` to ``u_tile3``) and the logic that the lanes share. The tile is
hardened once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Contents
   * - ``rxe_tile``
     - Tile ingress register, class table (one 256x32 macro), per-unit control
       registers, ``UNITS`` counter units with their clock gates, exit
       register, switch sequencer, context store (four 64x256 macros) and the
       configuration port with its read-back path.
   * - ``rxe_top``, west strip
     - Lane ingress and egress registers, accept registers and lane enables,
       one egress queue a lane, the dispatcher (directory lookup, slot choice,
       free-slot maps, replacement pointers, slot-to-entry maps) and the flow
       directory (two 256x64 macros, valid and age registers, pending-update
       buffer).
   * - ``rxe_top``, east strip
     - APB slave, clock crossing, configuration router, descriptor queue (one
       128x64 macro) with its mask and drop counter.

``UNITS`` sets the counter units per tile. It is 32 as planned, and 24 is
allowed if trial synthesis shows the tile too large. It moves in steps of
eight so that the units map onto the four context macros, which are always
present. A unit at or above ``UNITS`` does not exist, and its exit bit and
registers read zero.

Pipeline
--------

A byte is accepted at the edge at which ``nfaL_in_valid`` and
``nfaL_in_ready`` are both high. Call it E0. Its exit vector is launched at
E7.

.. list-table::
   :header-rows: 1
   :widths: 8 62 10 20

   * - Edge
     - Register
     - Level
     - Limited by
   * - E0
     - Lane ingress (valid, flow tag, byte, entry)
     - top
     - 300 ps input delay
   * - E1
     - Tile ingress
     - tile
     - wire from the west strip
   * - E2
     - Class table address, captured by the SRAM
     - tile
     - SRAM setup
   * - E3
     - Class word (one bit a unit) and the aligned entry bits
     - tile
     - SRAM read, 218 ps
   * - E4
     - Per-unit controls (shift, clear, restore select), replicated so that
       each drives at most 64 vector flops
     - tile
     - fanout
   * - E5
     - Vector update, the one-cycle loop
     - tile
     - the loop
   * - E6
     - Exit register (window OR per unit, group OR for chains)
     - tile
     - 64-bit masked OR
   * - E7
     - Lane egress, drives ``nfaL_exit``
     - top
     - 300 ps output delay

The next state of a vector bit depends on its source (its flop, or the
restore bus while its beat is restored), on the entry or chain bit and on the
unit's registered controls. That loop must close in one cycle at the slow
corner. A unit's chain input is bit 63 of the lower unit's source, not of its
flop, so that units restored on the same edge chain correctly. The chain input
does not depend on the lower unit's chain input, so a four-unit chain adds
no ripple to the loop.

The 64 vector flops of a unit sit behind one clock gate. It is enabled when
the unit shifts, clears or restores, and during reset, so that the
synchronous clear reaches all of them.

The exit bit of a unit is the OR of its vector from the low bound to the high
bound, where a high bound of 64 or more acts as 63. Inside a chained group the
windows are ORed upward and reported at the last unit of the chain, and the
other units of the chain report zero.

Lane handshake
--------------

``nfaL_in_ready`` is the one port that is not driven from a register, because
the switch must start before the new flow's first byte is accepted. It is the
16-bit equality of ``nfaL_flow`` with the lane's accept register, ANDed with
the registered lane enable and the raw ``rst_n``::

   nfaL_in_ready = (nfaL_flow == accept register) & lane enable & rst_n

The accept register always holds the true resident tag. Every stall (switch,
table access bubble, egress queue) acts only through the registered enable, and the ready path gains no gate for it. The
accept register is placed beside the lane's pins, and about 25 cells a lane
may use SLVT on this path. A resident-valid bit, cleared by reset, keeps the
enable low until the first switch, so the first byte after reset starts a
switch whatever its tag. The budget of the path is derived under Sizes and
margins.

If ``nfaL_exit_ready`` is low while ``nfaL_exit_valid`` is high, the egress
register holds its vector and the vectors still in the pipeline go into the
lane's egress queue. The lane enable falls at the next edge, and it is low
in every cycle that follows one in which the queue held a vector or the
egress register was stalled. The queue moves one vector a cycle into the
egress register while ``nfaL_exit_ready`` is high, so the bytes accepted
afterwards again leave after seven cycles.

Flow switch
-----------

A switch starts in a cycle in which a valid byte carries a tag that differs
from the resident tag. Call the edge at the start of that cycle n. If the old
flow's last byte came right before, it was accepted at n. The top captures the
new tag at n+1, makes it the resident tag and holds the enable low for three
cycles, so ``nfaL_in_ready`` is low for four cycles in all. The tile then
sees the following sequence.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - n+1
     - The first lane's directory read is captured. Its address is the hash
       of the port's tag in the mismatch cycle. Lanes that switch together
       read in lane order up to n+4.
   * - n+5
     - The last old byte updates the vectors. The first new byte is accepted.
   * - n+6, n+7
     - The old flow's two beats are written to its slot in the four context
       macros.
   * - n+8, n+9
     - The new flow's two beats are read, if the directory held the flow.
       The slot reaches the tile by n+8 in all cases.
   * - n+9
     - Beat 0 loads into its units.
   * - n+10
     - Beat 1 arrives on the same edge as the first new byte's update. Its
       units take the restore bus in place of their flops in that update.

Beat 1 must load on the same edge as the first new byte's update. The save
cannot start before the last old update at n+5, and the two writes and two
reads of the single-port macros then take n+6 to n+9, so beat 1 cannot load
before n+10. Loading it later would hold the first new byte for a fifth stall
cycle, which misses the throughput goal. The restore bus is inside the
one-cycle loop for this reason. A flow that the directory did not hold gets a
free or evicted slot, is not read, and starts from zero vectors.

The directory is two-way set associative with 256 sets, one way in each
256x64 macro. Each tile's victim slot is chosen before the read returns.
Installs wait in an eight-entry pending-update buffer, which each lookup
searches, so that lanes that switch together into one set take different
ways in lane order. Valid and age bits are registers cleared by reset, so the
directory needs no clearing sequence after reset. The rules for hits, misses,
evictions and slot choice are those of :doc:`interface`.

For each switch the dispatcher builds a descriptor at n+7 and writes it to
the descriptor queue when ``LOG_MASK`` selects its kind and lane.

Context store
-------------

A flow's context is 2,048 bits, 32 units of 64 bits, saved in two beats of
1,024 bits across the four context macros. Each 256-bit macro word holds four
units. Chained groups of four never straddle a beat, so a group is always
restored on one edge.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Macro k
     - Beat 0 units
     - Beat 1 units
     - Address
   * - 0
     - 0 to 3
     - 4 to 7
     - {slot, beat}
   * - 1
     - 8 to 11
     - 12 to 15
     - {slot, beat}
   * - 2
     - 16 to 19
     - 20 to 23
     - {slot, beat}
   * - 3
     - 24 to 27
     - 28 to 31
     - {slot, beat}

The slot is five bits and the beat one, which fills the 64 words of each
macro. The macros' write data is a 2:1 choice between the beat 0 and beat 1
units.

Configuration
-------------

APB reaches the core through one request and acknowledge handshake, each way
through a two-flop synchronizer, with address and data held stable while the
request is open. On the core side a configuration router, registered between
the tiles, carries each access to a tile's configuration port, to the
directory or to the descriptor queue.

A class table write or read-back needs the table macro for one cycle. The
tile uses an idle cycle or a switch bubble if one comes, and otherwise asks
the top for a bubble. The top then holds that lane's enable low for one
cycle, and the tile takes the macro when the bubble reaches E2. No byte is
held back, and the latency stays at seven cycles.

Resets
------

``rst_n`` resets the core and ``presetn`` the ``pclk`` side of the crossing.
Each is asserted at once and released through a two-stage synchronizer of its
own clock. The reset synchronizers are the only flops with an asynchronous
reset. Every other flop that holds control state resets synchronously from
them, so the scan flops need no reset pin. A reset falls between clock edges
and spreads through a large net, so at the nearest edge some flops can take it
and others not. The fields of a request that crosses into logic that this
reset does not clear therefore have no reset, and only the request or pending
bit, which the reset clears, qualifies them. These are the APB side's address,
write data and write flag, the router's tile fields, the tile's held fields in
front of the class table, and the core's read data. The ``pclk`` side reads ``rst_n`` as data, through a plain
two-flop synchronizer on ``pclk`` that changes only on its edges, for the fall
as well as the rise. Its flops have no reset, so that an access that starts
right after ``presetn`` finds the core's true state, and they hold a known
value once ``presetn`` has been held for two ``pclk`` edges. An APB access
that is open when either reset asserts ends with ``apb_slverr`` or completes,
and never runs twice. ``rst_n`` must be held for at least 40 ns and
``presetn`` for at least 20 ns, as derived below.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 10 10 10 14

   * - Use
     - Macro
     - Size (um)
     - Per tile
     - At top
     - Total
     - Power (mW)
   * - Class table
     - fakeram7_256x32
     - 8.36 x 42.0
     - 1
     -
     - 4
     - 3
   * - Context store
     - fakeram7_64x256
     - 33.25 x 46.8
     - 4
     -
     - 16
     - 6
   * - Flow directory
     - fakeram_256x64
     - 16.72 x 42.0
     -
     - 2
     - 2
     - 4
   * - Descriptor queue
     - fakeram7_128x64
     - 16.72 x 21.6
     -
     - 1
     - 1
     - 3

The 23 macros are single-port, and each sits behind a wrapper module. The
kit ships no simulation model of fakeram7_64x256 and fakeram7_128x64, and its
models of the other two OR each write into the word and read unknown data when
not enabled. The project therefore uses plain-overwrite models of its of all
four, named in the sign-off configurations. The kit gives each macro one
timing view for all corners (218 ps from clock to read data, 50 ps of setup
and of hold), so the figures that rest on it are estimates. The power
figures are estimates as well.

Floorplan
---------

The tile is a rectangle of about 1.3:1, wider than tall. Its height is set by
a stack of two context macros. Two context macros stand on the west edge,
mirrored so that their pins face east, and two on the east edge unmirrored.
All four pin edges then face the counter array between the columns. Each
group of eight units sits beside the macro that holds it. The class table is
placed in the middle of the array, clear of the context macros' pin bands,
because near the west edge its wires would have to escape over the west
macros. Lane and switch-control pins are on the tile's west edge and the
configuration port on its east edge, on horizontal layers. The tile routes on
M1 to M6, with its supply pins on M6.

The top stacks the four tiles in one column, tile 0 at the south, with
channels of at most 12 um. A strip west of the column holds the lane
registers, the dispatcher and the directory macros, and a strip east of it
holds the APB slave, the crossing, the configuration router and the
descriptor queue. Each lane's pins lie beside its tile. The top routes
signals on M1 to M7 and carries power on M8 and M9.

The first floorplan is sized from trial synthesis at 46% standard-cell
utilization, counted as standard-cell area over core area less macro area.
The outline is fixed at RTL freeze. The top's strips keep the 94 and 51
columns of release 1.1 (40.608 and 22.032 um), which the flow's settings
state, because the cells of later revisions would size the west strip one
column wider and the chip expects release 1.1's outline. The sign-off tool's utilization figure
counts the macros and reads about 74% for the same tile, so the project
measures the 46% with a script of its own.

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 30 18 18

   * - Figure
     - Derived
     - Measured
     - Run
   * - ``UNITS``
     - 32 planned
     - 32
     - ``tile-synth-1``
   * - Tile cells
     - about 26,000 estimated
     - 19,138 (24 units: 14,448)
     - ``tile-synth-1``
   * - Tile standard-cell area (um2)
     - at least 2,214 for a 1.3:1 outline
     - 2,451 synthesized, 2,805 routed
     - ``tile-synth-1``, ``tile-route-1``
   * - Tile macro area (um2)
     - 6,575.5
     - 6,575.5
     - ``tile-place-1``
   * - Tile core height (um)
     - 93.6 plus macro spacing, or more
     - 95.85 (die 100.17)
     - ``tile-place-1``
   * - Tile core width (um)
     - 1.3 x height
     - 123.98 (die 128.30)
     - ``tile-place-1``
   * - Tile utilization
     - 46%
     - 46.9% at the floorplan
     - ``tile-place-1``
   * - Top cells
     - about 16,000 estimated
     - 20,057 of the top's own
     - ``top-place-1``
   * - Top macro area (um2)
     - 1,765.6
     - 1,765.6
     - ``top-place-1``
   * - Top core (um)
     - one tile wide plus both strips, four tiles and three channels high
     - 190.94 x 447.93 (die 199.58 x 456.57)
     - ``top-place-1``
   * - Channel between tiles (um)
     - at most 12
     - 9.99
     - ``top-place-1``

The run column names the record of the run in ``runs/``. The tile's
cells came out below the estimate, so ``UNITS`` stays at 32, the largest
value allowed.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``clk``
     - ``pclk``
     - Use
   * - ``func``
     - 0.8 ns
     - 10 ns
     - Traffic and configuration, ``scan_en`` low
   * - ``shift``
     - 10 ns
     - 10 ns
     - Scan shift, ``scan_en`` high

Setup is timed at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF.
The uncertainty is 25 ps for setup and 8 ps for hold in both modes.

One ``clk`` tree, entered at the south edge, feeds the top's registers and
the four tiles' clock pins. The top's tree is balanced against the tiles'
insertion delay, which their timing views give. Inside a tile the five SRAMs
are clocked about 30 ps ahead of the array's flops, which meets the macros'
input hold without delay buffers (see Sizes and margins). At the top the
descriptor queue's SRAM is clocked about 17 ps ahead of its registers at FF,
but the two directory ways are clocked 40 to 50 ps after theirs. Their
address comes from a lane's tag port in the mismatch cycle and has no cycle
to spare, while their read data have over 400 ps, so the ways take the
clock late and hold repair pads the short paths into them
(``top-route-1``). ``pclk`` has a separate tree in the east strip.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 32 16 52

   * - Signal
     - Direction
     - Scheme
   * - APB request
     - ``pclk`` to ``clk``
     - Two-flop synchronizer
   * - Address, write data, write flag
     - ``pclk`` to ``clk``
     - Held stable while the request is open
   * - Acknowledge and error
     - ``clk`` to ``pclk``
     - Two-flop synchronizer
   * - Read data
     - ``clk`` to ``pclk``
     - Held stable while the acknowledge is high
   * - ``rst_n`` as seen by the APB side
     - port to ``pclk``
     - Two-flop synchronizer for both edges
   * - ``rst_n`` and ``presetn``
     - port to its clock
     - Reset synchronizer of two stages

Each crossing keeps a maximum-delay bound in the constraints, and no clock
group cuts the two clocks apart.

Scan
----

Scan uses the kit's scan flops, and the clock gates have their test enable on
``scan_en``. Chains are per clock and never mix clocks. Each tile has eight
``clk`` chains. The top has eight ``clk`` chains, and chain k passes chain k
of tiles 0 to 3 in order and then the top's ``clk`` flops, so that tile 0's
scan inputs are the block's own. Chain 8 holds the ``pclk`` flops at the top. The reset synchronizers are on no chain, and
no chain ends on a synchronizer's first stage.

The kit's scan flop has only an inverted output, so each scan flop inverts
the data that it shifts. A chain with an odd number of inversions returns its
pattern complemented. The parity of each chain is listed in
:doc:`integration`.

Power
-----

The top carries a mesh on M8 and M9, fed from the chip's bump array. Each
bump is given to sign-off as a pad-sized group of source points on the straps
under it, because a single point per bump overstates the drop on the thin M9.
The tile's grid ends at M6, where its supply pins are, and the top reaches
them with vias through M7. The top's M7 straps come in supply and ground
pairs every 5.4 um, with one pair centred on the tile column, and M8 and M9
run at the same pitch, so that each bump pad covers three straps of its net.
Sign-off draws a tile's current at the middle of its supply pins, so the
straps nearest the column's centre line carry most of it.

Static drop is held to 3% of the supply on each rail. The drops of the two
levels add, so the budget is shared as 0.5% inside a tile and 2.5% at the top
(see Sizes and margins).

.. list-table:: Macro power (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Macros
     - Each (mW)
     - Sum (mW)
   * - Tile
     - 4 x 64x256, 1 x 256x32
     - 6, 3
     - 27
   * - Top alone
     - 2 x 256x64, 1 x 128x64
     - 4, 3
     - 11
   * - Top with four tiles
     -
     -
     - 119

RTL freeze
----------

The RTL of both levels was frozen at commit 3b87fc2, once it had been
through synthesis, layout and sign-off at both levels and met the coverage
and mutant bars. A later change to ``rtl/`` or ``macros/`` needs a reason
from a sign-off report, a review finding or a failing test, and is named in
the run record that follows it. The top's RTL changed five times and the
tile's once, and every level and revision was rebuilt and signed off again
after each change:

* 64c6c57: each lane keeps room in the pending-update buffer for the lanes
  below it, because the flat timing report (``flat-2``) showed a lane's
  switch start waiting on another lane's port tag. The APB side reads
  ``rst_n`` through a plain synchronizer, after the second review of the
  plan (case 2). ``CONTROL`` starts a context flush (case 3).
* 5d1fbb8: the core keeps its read data through a core reset, because the
  reset sweep across ``pclk`` phases failed without it.
* 4efe598: the held request fields of the APB side and of the tile's
  configuration port have no reset, because a reset that reached them one
  edge before their request or pending bit made the core or the class table
  act on a cleared address (``make reset-skew`` failed without it).
* c43cdd8: the lanes take turns for room in the pending-update buffer,
  because lanes with one-byte packets kept lane 3 from starting a switch
  for as long as they ran (the room test of ``+test=reset +room`` failed
  without it).
* e0009ee: the lanes rank for room in the pending-update buffer, claimed
  lanes first, in place of the turn, and a lane keeps its wait count and claim
  across cycles without an offer, because a lane that dropped
  ``nfaL_in_valid`` between offers could wait without bound behind lanes
  with one-byte packets (the room test's rounds with valid dropped).

The two late changes below are applied as ECOs to the routed databases, and
leave this RTL as it is.

Late changes
------------

Two functional changes are applied after netlist freeze, as ECOs on the
routed databases. Each must be proved equivalent to the patched RTL and signed
off at the same targets.

1. **Unbounded repetition.** A unit whose high bound is 127 (all ones) holds
   bit 63 set while bytes keep matching, which gives x{n,}. This changes the
   next state of bit 63 in all units, inside the one-cycle loop, for about
   130 gates and no flops. The base revision leaves it out because the rule
   compiler's support waits for the customer's approval.
2. **Overrun flag.** A sticky status bit in each tile is set when a live
   instance shifts out of bit 63 of a bounded unit whose chain bit is clear.
   It is read over APB in a spare bit of the tile status word, through the
   existing read-back path, and costs one flop and about 40 gates a tile.

The base revision is prepared for both. The high bound is a 7-bit field, and
64 to 127 act as 63 before the first ECO, so only 127 changes meaning and no
legal bounded window does. Each unit's bit 63 next state and its shift-out are
separate nets. The status word's spare bits read zero. The tile keeps free
space near the units' top bits and near the status logic.

.. list-table:: ECO limits
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Limit
   * - Cells added in a tile
     - at most 300
   * - Instances moved in a tile
     - at most 2%
   * - Floorplan, pins, macros and clock tree
     - frozen
   * - New flops
     - join existing clock leaves and scan chains

Stepping B0
-----------

Stepping B0 is the block's next full layout, made to recover power, and it
is released as 2.0, and with the room ranks as 2.1. It drops into the chip
in the place of release 1.1's layout: the tile and the top keep their outlines, pins, pin order, macro
places and orientations, power grid and bump sources. Its function is that
of ``eco2``, and ``ID`` [7:0] reads 5. Its sources are the frozen tree with
the patches of ``eco1``, ``eco2`` and B0 applied, so x{n,} and the overrun
flag are synthesized logic, and it is built from synthesis by the base's
stage scripts, with placement, clock trees and routing of its own. The base,
``eco1`` and ``eco2`` are built from the same tree as before, and their final
layouts do not change.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On the workload that sign-off's power check runs, a tile of the base draws
47.0 mW. Of this, 27 mW is the fixed macro estimate of the limits (6 mW a
64x256 and 3 mW a 256x32 macro), which does not scale with access, 17.5 mW
is the macros' own Liberty power and 2.5 mW is the standard cells. The
SRAMs' Liberty views charge 1.345 pJ on every rise and every fall of the
macro's ``clk`` whether or not ``ce_in`` is high, so each macro draws
3.36 mW of internal power at 1.25 GHz even when idle, and 0.13 mW of
leakage. The five macros of a tile take 16.8 mW of internal power, and the
top's 23 macros 77 mW of its 220.8 mW. The context store is used only in
the four beats of a flow switch, at most 4 cycles in 68 on the workload.

.. list-table:: Power of a base tile on the workload
   :header-rows: 1
   :widths: 52 16 32

   * - Part
     - mW
     - Source
   * - Fixed macro estimates of the limits
     - 27.0
     - 4 x 6 + 3, ``power.macro_mw``
   * - Macros' Liberty power (internal and leakage)
     - 17.5
     - 5 x 3.49, ``power/instances.tsv``
   * - Standard cells (clock tree, registers, logic)
     - 2.5
     - the rest
   * - Total
     - 47.0
     - ``power_mw``

The figures are those of the base tile's sign-off report as
``runs/signoff.csv`` records them (``power_mw`` 46.97, ``macro_power_mw``
44.46) and of its ``power/instances.tsv``, which gives each of the five
macros 3.36 mW internal and 0.13 mW leakage power (run ``b0-1``).

The change
~~~~~~~~~~

Every SRAM wrapper of B0 but the flow directory's gates its macro's clock
through ``rxe_macro_clock_gate``, a wrapper of its own around one
``ICGx8DC_ASAP7_75t_L``, whose enable is the macro's ``ce_in`` and whose test
enable is ``scan_en``. The gate's latch is open while ``clk`` is low, so it
passes exactly the rising edges at which the macro samples ``ce_in`` high,
and the macro keeps its read data through the edges that it does not see,
as it does with ``ce_in`` low. Scan shift holds the gates open, so the
macros are clocked there as before. The array's gate ``rxe_clock_gate``
(``ICGx1``) cannot drive an SRAM clock pin of 25 fF within the clock slew
limits, 60 ps at TT and the macro's 227 ps at SS. The wrapper instantiates
its cell by name. That cell is the one exception to the don't-use list in
B0's netlists: the layout's resizer keeps the base's list, ICG cells and
all, so that it neither gives the cell to the array's gates nor resizes the
macro gates (with the cell opened to it, the first B0 tile had its 32 array
gates resized to it, run ``b0-1``).

The clock-tree step finds each SRAM through the gate that drives its clock
pin, takes the gate's clock pin off the clock net with the SRAM pins of the
base, and hangs it on the register tree where the SRAM pin keeps the base's
offset: about 30 ps ahead of the registers that launch into it at FF in a
tile, and the queue's lead at the top. Since the gate adds its own delay, a
gate's clock pin may also hang on a tree net with no buffer of its own. The
step stops on any SRAM that is not behind a gate of that cell, on a net
that reaches the SRAM alone, unless the settings list its master as
ungated, and it never wires an SRAM pin to the tree. Its log lists the
SRAMs behind their gates: 5 of 5 in a tile, 1 of 3 at the top.

The directory ways stay ungated. Their enable holds ``lookup_read``, which
includes ``switch_start``, the lane's port tag compare in the mismatch
cycle, on the top's tightest path (``nfa3_flow[15]`` to way 0, +7.3 ps in
release 1.1, met because the ways are clocked 50 ps after the registers at
SS). A gate samples its enable a gate delay before the way's pin, and the
gate cell's enable setup at SS is 77 to 95 ps against the way's 50 ps, so
with the gate's clock pin at the way's lag that path would lose 27 ps or
more beyond the gate's delay, and a missed enable reads a stale entry. The
two ways keep drawing 2 x 3.36 mW of internal power that gates would save.

B0's ``ID`` [7:0] comes from tie cells with a spare of the other value beside
each bit, as in ``eco1``'s top, so that a later metal stepping can change it
by metal alone. The integration notes give where they stand.

.. list-table:: Flow settings of B0, read after the base's
   :header-rows: 1
   :widths: 36 64

   * - Setting
     - Why
   * - Tile core 287 columns by 355 rows
     - the tile's outline of release 1.1, which the base's sizing rule would
       not give for B0's cell area
   * - ``cts(macro_gate)``, ``cts(ungated_macros)``
     - the gate cell, and the directory ways left ungated at the top
   * - A gate's clock pin may hang with no buffer of its own
     - with a buffer as well, the tile's SRAMs led by only 13 to 28 ps at
       FF (run ``b0-1``)
   * - Tile input hold guard of 12 ps in the stages that time both
       corners at once
     - such a stage counts the port budgets from a reference register
       chosen over both corners, about 10 ps later at FF than the one that
       sign-off takes at FF alone, which left ``cfg_addr[5]`` 0.3 ps short
       of hold at sign-off (run ``b0-1``)
   * - Tile global-route derate 0.2 (0.25 in the base)
     - two edges of the array stayed one track over the derated capacity,
       with free tracks on both (run ``b0-1``)
   * - Top: setup repair past its worst end, and a buffer at every port
       (kept in the database)
     - the first B0 top stalled on ``rst_n`` to ``nfa3_in_ready`` with 161
       ends missing after the tree, and lost the buffer of ``nfa3_in_valid``
       (run ``b0-1``)
   * - Top: setup margins of 20 ps in the repairs after the tree and
       after routing (10 in the base), and 40 ps of setup kept by hold
       repair (20 in the base)
     - flat timing at SS found ``nfa3_exit_ready`` to
       ``u_egress3.exit_vector[25]`` 2.9 ps short, through a hold buffer;
       with the setup margins alone hold at FF missed by 5.9 ps (run
       ``b0-1``)

Power of B0
~~~~~~~~~~~

On the same workload B0's tile draws 30.18 mW against the goal of at most
36, and its top with four B0 tiles 150.21 mW against at most 170
(``rxe_tile_b0`` and ``rxe_top_b0`` of run ``fix-3``). The fixed macro
estimates of the limits do not scale with access, so they stay at 27 mW a
tile and 11 mW at the top, and the figures show only what the gates save
at the macros' clock pins and what the cells change.

.. list-table:: Workload power of B0 against ``eco2`` (mW)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Part
     - ``eco2`` tile
     - B0 tile
     - ``eco2`` top
     - B0 top
   * - Four tiles, each at its tile's total
     - -
     - -
     - 187.81
     - 120.71
   * - Fixed macro estimates of the limits
     - 27.00
     - 27.00
     - 11.00
     - 11.00
   * - Macros' Liberty power
     - 17.46
     - 0.75
     - 10.47
     - 7.12
   * - Clock tree
     - 0.97
     - 0.89
     - 3.69
     - 3.73
   * - Registers
     - 1.49
     - 1.49
     - 7.56
     - 7.56
   * - Other cells
     - 0.03
     - 0.04
     - 0.08
     - 0.09
   * - Total
     - 46.95
     - 30.18
     - 220.61
     - 150.21

Every figure is from the reports of run ``fix-3``, whose B0 tile is that of
``fix-1`` and whose ``eco2`` tile is that of ``fix-2``. The
parts sum to the totals: other cells are the combinational cells, and the
Liberty power of the top's macros is the top's macro figure less the four
tiles and the fixed estimate.

Timing of the SRAMs and their gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's slack check times every endpoint of B0, the gates' enables (the
clock gating check) and every SRAM input among them, and its electrical
check every slew. The table gives the figures at the SRAMs themselves, from
``scripts/macro_clock_report.tcl`` on B0's final layouts of run ``fix-3``
(run ``sram-timing-1``), whose B0 tile is that of ``fix-1``, with wires
extracted by the router's own extraction, one corner a session: setup at SS
and hold at FF, in ps.

.. list-table:: B0's SRAMs
   :header-rows: 1
   :widths: 26 12 12 12 12 13 13

   * - SRAMs
     - Clock slew TT
     - Clock slew SS
     - Input setup SS
     - Input hold FF
     - Enable setup SS
     - Enable hold FF
   * - Tile, 4 context macros
     - 21.6 to 22.8
     - 32.4 to 33.7
     - 120.6 to 210.0
     - 21.2 to 32.9
     - 125.2 to 261.1
     - 118.4 to 187.8
   * - Tile, class table
     - 21.8
     - 32.6
     - 318.1
     - 19.3
     - 429.9
     - 104.7
   * - Top, descriptor queue
     - 23.4
     - 34.5
     - 42.9
     - 18.7
     - 167.9
     - 161.9
   * - Top, 2 directory ways (ungated)
     - 19.6 to 25.1
     - 27.7 to 36.5
     - 17.4 to 23.3
     - 6.2 to 19.1
     - n/a
     - n/a

The slews are the rising edge's, the larger. The least hold margin at B0's
SRAMs is that of directory way 1's inputs, +6.2 ps at FF by this report's
timer; sign-off's slack check, the judge, read B0's worst hold over every
endpoint of the top at +3.8 ps on the same layout (run ``fix-3``). B0's
tile has 88 hold buffers on its SRAMs' inputs, 87 of them on context macro
1, and 1 on the class table's. The four context macros lead
the registers by 12.7 to 37.1 ps at FF in this layout (28.0 to 38.2 ps in
the layout of run ``b0-2``), against 5
in ``eco2``'s tile, all on the class table's. B0's top has 181 (84 and 97 on
the ways', none on the queue's), against 245 in ``eco2``'s top (116 and 129
on the ways', none on the queue's), by ``scripts/macro_hold_buffers.py`` on
the final DEFs of ``fix-3``, whose B0 tile is that of ``fix-1`` and whose
``eco2`` tile is that of ``fix-2``.

Sizes and margins
-----------------

Exit latency
~~~~~~~~~~~~

The seven registers E1 to E7 follow the acceptance edge E0, so the latency is
seven cycles, which is the limit. No stage is spare. E0 and E7 are the port
registers that the 300 ps port budgets need. E1 is the tile's input register,
across the wire from the west strip. E2 is the SRAM's address register.
E3 catches the 218 ps read. E4 exists to cut the fanout of each class bit into
64 vector flops, E5 is the loop and E6 catches the 64-bit window OR. An extra
stage anywhere breaks the limit, and so would a class table access that holds
a byte, which is why the table takes bubbles.

Ready path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 800
   * - Input delay of ``nfaL_flow``
     - -300
   * - Output delay of ``nfaL_in_ready``
     - -300
   * - Setup uncertainty
     - -25
   * - Left for the path
     - 175
   * - After the 5% late derate (175 / 1.05)
     - 167

The limits' driving cell on ``nfaL_flow`` and the 5 fF load on
``nfaL_in_ready`` are timed inside these 167 ps. The path holds an input
buffer, 16 XNORs against the accept register, the reduction tree, the AND
with the enable and ``rst_n`` and an output buffer. In LVT at SS such a chain
takes about 190 ps, so up to about 25 cells a lane may be SLVT. The placed
slack is +3.0 ps on the worst lane, with about 38 SLVT cells a lane
(``top-place-1``).

Throughput
~~~~~~~~~~

A 64-byte packet with a switch in front of it takes 64 + 4 = 68 cycles, so
four lanes carry

   4 x 64 / 68 x 1000 = 3,764.7 bytes per 1,000 cycles

against the goal of 3,760. The margin is 4.7 bytes, about 0.1%. A fifth stall
cycle at each switch of one lane gives 3,751, and on all four lanes 3,710, so
no switch may cost more than four cycles. The workload run measures the figure
(set by the workload run).

Egress queue depth
~~~~~~~~~~~~~~~~~~

Let ``nfaL_exit_ready`` be low in the cycle that ends at edge S, while
``nfaL_exit_valid`` is high.
The egress register holds the vector of the byte accepted at S-8. The lane
enable falls at S, so ``nfaL_in_ready`` is low from the cycle after S, but a
byte can still be accepted at S itself. The vectors that must wait are those
of the bytes accepted at S-7 to S.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Byte accepted at
     - Enters the queue at
   * - S-7 (at E6 when the stall starts)
     - S
   * - S-6 to S-1 (at E5 to E0)
     - S+1 to S+6
   * - S (accepted while the stall takes effect)
     - S+7

That is seven bytes in flight and one more, so the queue holds eight entries
of 32 bits a lane.

Context store
~~~~~~~~~~~~~

32 flows x 2,048 bits = 65,536 bits a tile, which is four macros of
64 words x 256 bits. One beat is 1,024 bits, one word of each macro.

Directory capacity
~~~~~~~~~~~~~~~~~~

The directory has 2 x 256 = 512 entries against 4 x 32 = 128 context slots.
Each valid entry holds a slot, so at most 128 entries are valid and the
directory is at most a quarter full. Slot eviction is therefore the usual way
a flow loses its context. A directory eviction needs three resident flows in
one set. With 128 flows spread evenly over the 256 sets, about 1.4% of the
sets (three or four) hold three or more. The slot-to-entry map that an
eviction needs is 128 entries of 9 bits (set and way), counted at trial
synthesis.

Descriptor rate
~~~~~~~~~~~~~~~

Four lanes of 64-byte packets switch 4 x 1.25 GHz / 68 = 73.5 million times a
second, so about 74 million descriptors a second are built. An APB access
takes about six ``pclk`` cycles, 60 ns, and a descriptor needs two reads, so
firmware can take at most about 8 million a second, one switch in nine. The
128-entry queue fills in under 2 us when all switches are logged. Logging every
switch is therefore a sampling mode, and drops are counted in ``DROP_COUNT``.

Tile height
~~~~~~~~~~~

Two context macros are stacked on each side, 2 x 46.8 um = 93.6 um, plus the
spacing between and around them. The five tile macros take 6,575.5 um2. A
1.3:1 core of height H has an area of 1.3 H\ :sup:`2`, and at 46% it holds
0.46 x (1.3 H\ :sup:`2` - 6,575.5) um2 of standard cells. At H = 93.6 um that
is 2,214 um2. With less standard-cell area the stack sets the height, the
width follows from the 46%, and the tile comes out closer to square than
1.3:1. With more, the area sets both.

Reset length
~~~~~~~~~~~~

Each reset is asserted asynchronously, and the flops behind its synchronizer
reset at a later clock edge. The first edge of a clock may fall too close to
the assertion to be counted on, so the second edge is the one relied on. Two
``pclk`` periods are 20 ns, which is 25 ``clk`` periods. The ``pclk`` side
reads ``rst_n`` through two plain flops, and its state machine acts one edge
after the second of them, so it acts on the fall at the fourth ``pclk`` edge,
40 ns (50 ``clk`` periods).

.. list-table:: ``rst_n`` held 40 ns, times from its fall
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Latest
   * - All ``nfaL_in_ready`` are low (raw ``rst_n``)
     - at once
   * - Core logic is reset, at the second ``clk`` edge
     - 1.6 ns
   * - The first synchronizer flop on the ``pclk`` side takes the low, at
       the second ``pclk`` edge
     - 20 ns
   * - The second flop follows, at the third ``pclk`` edge
     - 30 ns
   * - The ``pclk`` side ends an open access with ``apb_slverr`` and drops
       its request, at the fourth ``pclk`` edge
     - 40 ns
   * - The core leaves reset, two ``clk`` edges after ``rst_n`` rises, and
       finds the request low
     - after 41.6 ns

.. list-table:: ``presetn`` held 20 ns, times from its fall
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Latest
   * - The ``pclk`` side drops its request, at the second ``pclk`` edge
     - 20 ns
   * - The low request reaches the core through two ``clk`` flops
     - 21.6 ns
   * - The core finishes an access that it took at the fall, if the access
       is at most 25 ``clk`` cycles long
     - 20 ns
   * - The core drops its acknowledge
     - 22.4 ns
   * - The ``pclk`` side leaves reset, two ``pclk`` edges after ``presetn``
       rises, and finds the acknowledge low
     - after 30 ns

So 20 ns of ``presetn`` clears the handshake on both sides, provided that no
core access takes more than 25 ``clk`` cycles from the request to the
acknowledge. A directory read must therefore not wait longer than that for a
free macro cycle. When both resets are applied together, ``rst_n`` needs its
40 ns and ``presetn`` its 20 ns.

The longest core access is the flush. Its worst case has all four lanes
start a switch in the cycle before F with four installs in the buffer. The
lookups are decided by F+5 and fill the buffer to eight, the buffer writes
one install a cycle from F+3 and is empty from F+11, the switch sequences end
at F+8, and two quiet cycles put the discard at F+13. The router takes the
request one cycle before F and raises the acknowledge two cycles after the
discard, so the access takes 16 ``clk`` cycles from the request to the
acknowledge, within the 25.

Every effect of a core access is complete when its acknowledge rises, except
that a unit register write reaches the counter units a few cycles later. The
next access reaches the core at least three ``pclk`` periods after the
acknowledge (two ``pclk`` flops, ``apb_ready``, the next setup phase and two
``clk`` flops), about 37 ``clk`` cycles, so no access overtakes an earlier
one's effect.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

A tile has about 1,100 macro inputs: four context macros with 256 data, 6
address and 2 control inputs each, and the class table with 42. The macros
need 50 ps of hold at all corners. With the 8 ps hold uncertainty, data
launched by an array flop on the common edge must arrive at least 58 ps after
it. The kit's scan flop gives 29 to 45 ps from clock to output at FF over the
loads of these nets, less the 5% early derate, so up to about 30 ps would be
made up with delay buffers. That is some five buffers on each input and some
5,500 a tile.

Clocking the macros 30 ps ahead moves the requirement to 50 - 30 + 8 = 28 ps,
which the flop's delay about covers, and an input that still misses needs
one buffer rather than five. The cost is 30 ps of setup on the paths
into the macros. The save path runs straight from the vector flops and has
over 500 ps of setup slack, and the class table address comes from the E1
register. Paths out of the macros (the class word and the restore bus into the
loop) gain the 30 ps. The tile's routed layout keeps 364 hold buffers, and only 8 of
the 1,103 macro inputs are driven by one (``tile-route-1``).

IR split
~~~~~~~~

A tile's rails hang from the top's mesh, so a cell in a tile sees the top's
drop and the tile's drop added. A tile's own drop is estimated at 0.3% to
0.5%, and it gets 0.5%. The top carries the current of all four tiles and of
its own macros through the thin M9, and the macros alone are estimated at
about 1.6 W/mm2 of the top's area. It gets the remaining 2.5% of the 3%
budget.
