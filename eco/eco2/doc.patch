--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -168,6 +168,36 @@
 the class has the bit low in its own exit vector. A flow switch saves and
 restores the held bit like any other.
 
+Overrun flag
+~~~~~~~~~~~~
+
+Each tile has a sticky overrun flag, bit 9 of its tile status word. A byte
+sets it when it shifts a live instance out of a bounded unit that ends its
+chain, that is when all of these hold for some unit of the tile:
+
+* the byte is in the unit's class and the unit is enabled, so the vector
+  shifts,
+* bit 63 of the vector is set before the byte,
+* the unit's high bound is not 127,
+* the unit's chain bit is clear (unit 4g + 3 always ends its group).
+
+A lower unit of a chain hands bit 63 to the unit above and never sets the
+flag, even where the byte clears the unit above. An instance that a byte
+outside the class clears does not set it either.
+
+The flag is set at edge E5 of that byte (E0 is the edge that accepts it),
+together with the vector update. It stays set until a write to the tile
+status word with bit 9 set, or a core reset, clears it. A read leaves it as
+it is. If a clearing write and a setting byte meet in the same cycle, the
+flag stays set.
+
+A read returns the flag as it was before the edge at which the tile takes
+the status word, so a read taken at the setting edge returns 0 and every
+later read returns 1. That edge lies between the start of the transfer and
+the rise of ``apb_ready``. At the ports, a read that ends before edge E5 of
+the setting byte returns 0, and one that starts after that edge returns 1.
+For a read in between, the order is free.
+
 Lane handshake
 --------------
 
@@ -458,7 +488,7 @@
      - Register
    * - 0x0000
      - RO
-     - ``ID``: [31:16] 0x5258, [15:8] ``UNITS``, [7:0] revision 3
+     - ``ID``: [31:16] 0x5258, [15:8] ``UNITS``, [7:0] revision 4
    * - 0x0004
      - RW
      - ``LOG_MASK``: [0] log hits, [1] log misses, [2] log evictions,
@@ -556,9 +586,10 @@
      - Unit register of unit a - 0x100: [5:0] lo, [14:8] hi (127 for an
        unbounded unit), [16] chain, [24] enable. Reset 0.
    * - 0x120
-     - RO
+     - RW
      - Tile status: [5:0] ``UNITS``, [8] a switch sequence of lane t is
-       running (edges n+2 to n+8)
+       running (edges n+2 to n+8), [9] overrun flag. A write with bit 9 set
+       clears the flag, and the write changes nothing else.
 
 Clock crossing and APB timing
 -----------------------------
@@ -581,9 +613,9 @@
    * - ``rst_n`` low
      - Every ``nfaL_in_ready`` goes low at once. Exit vectors in flight are
        lost, ``nfaL_exit_valid`` falls at the next edge, the descriptor queue
-       and the directory are emptied, and unit registers clear. The class
-       table keeps its contents, except that a class word under a write cut
-       off by ``rst_n`` is unknown until it is rewritten.
+       and the directory are emptied, and unit registers and overrun flags
+       clear. The class table keeps its contents, except that a class word
+       under a write cut off by ``rst_n`` is unknown until it is rewritten.
    * - APB access that starts while ``rst_n`` is low
      - Ends with ``apb_slverr`` high and has no effect.
    * - ``rst_n`` falls during an APB access
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -576,15 +576,16 @@
 separate nets. The status word's spare bits read zero. The tile keeps free
 space near the units' top bits and near the status logic.
 
-This revision carries the first change. The unit register and the exit
-timing of an unbounded unit are given in :doc:`interface`.
+This revision carries both changes. The unit register, the exit timing of
+an unbounded unit and the overrun flag are given in :doc:`interface`.
 
-``ID`` [7:0] reads 3 in this revision. The revision field comes from eight
+``ID`` [7:0] reads 4 in this revision. The revision field comes from eight
 tie cells, one for each bit, and each bit has a tie cell of the other value
 placed beside it as a spare, which drives a net of its own with no load. A
 later stepping can therefore change the field by metal alone, rewiring a bit
-to its spare, with no cell added, removed or moved. The second change uses them to go from 3
-to 4.
+to its spare, with no cell added, removed or moved. The second change was made that way, and
+took the field from 3 to 4 by rewiring bits 0 and 1 to their low spares and
+bit 2 to its high spare.
 
 .. list-table:: ECO limits
    :header-rows: 1
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -227,6 +227,29 @@
        until the first byte outside its class. On tile 2, x{5,} must keep
        its exit through a switch to another flow and back. Besides the
        reference, the bench checks these exit bits byte by byte.
+   * - ``eco2``
+     - The ``eco1`` checks, after which the bounded units of tiles 0 and 2
+       must have set their flags and tiles 1 and 3 not. On tile 1, the lower
+       unit of x{1,128} and an x{1,} unit must leave the flag clear, and the
+       129th byte must set it. Reads must not clear it, nor a write with bit
+       9 clear, and a write with bit 9 set must. A byte outside the class
+       that clears bit 63 must not set it, and unit 3 with its chain bit
+       written must. Ten reads start at different distances from the byte
+       that sets the flag. One that ends before edge E5 of that byte must
+       return 0 and one that starts after E5 must return 1. A clearing write
+       among 300 overrunning bytes must leave the flag set. An APB reset
+       must keep it, and a core reset must clear it. Every unit of every
+       tile then holds x{1,64}. Each tile in turn loses one instance (from
+       unit 0, 9, 18 or 27), which must set its own flag and leave the
+       flags of the other tiles as they were, and the flags are then
+       cleared one tile at a time. Next, all four lanes give every unit its
+       instance one byte after the unit below it, so that the instances
+       leave the units of each tile one at a time. Each must set the flag
+       of its tile, which is then cleared, and every flag must read clear
+       after the last unit. With each group of every tile chained into
+       x{1,256}, the flags must stay clear while the instances cross bit 63
+       of the three lower units, and rise at byte 257, when they leave the
+       top units.
 
 Checks in every run
 ~~~~~~~~~~~~~~~~~~~
@@ -258,6 +281,10 @@
 * A directory read during traffic is compared in full only when its set has
   not changed since a few cycles before the access began. Otherwise only the
   bits that always read 0 are checked.
+* Tile status bit 9 is checked in full when the lanes are quiet. During
+  traffic a read must return 1 once the reference has held the flag set for
+  16 cycles before the read, and may return either value otherwise, since
+  a byte accepted during the transfer can set it.
 * ``STATUS`` [7:4] and tile status bit 8 are checked only when the lanes are
   quiet.
 * During a flush, lane 0 runs one flow at full rate, and its first stall
