--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -123,14 +123,18 @@
 
 * If the byte is in the unit's class and the unit is enabled, the vector
   shifts up by one. Bit 0 takes the unit's input (the entry bit, or the
-  chain bit described below) and bit 63 is lost.
+  chain bit described below) and bit 63 is lost. In an unbounded unit
+  (high bound 127) the new bit 63 is the OR of the old bits 62 and 63, so
+  an instance that reaches bit 63 stays there.
 * Otherwise the vector is cleared.
 
 A cycle with no accepted byte leaves every vector as it is. The exit bit of
 unit u is the OR of q[lo..hi], where lo and hi are the unit's bounds. A high
 bound of 64 to 127 acts as 63, and a window with lo greater than hi is empty.
 For a repetition x{n,m} with 1 <= n <= m <= 64, program lo = n - 1 and
-hi = m - 1.
+hi = m - 1. For x{n,} with 1 <= n <= 64, program lo = n - 1 and hi = 127.
+Only 127 makes a unit unbounded, and a high bound of 64 to 126 still ends the
+window and the instance at bit 63.
 
 Chaining
 ~~~~~~~~
@@ -143,7 +147,11 @@
 windows of all its units, and the exit bits of the other units in the chain
 read zero. For x{10,256} over units 4 to 7, for example, program unit 4 with
 lo = 9, hi = 63 and units 5 to 7 with lo = 0, hi = 63, and set the chain bits
-of units 4, 5 and 6.
+of units 4, 5 and 6. For x{10,}, give unit 7 hi = 127 instead.
+
+Use a high bound of 127 only in the last unit of a chain. A lower unit with
+that bound passes its held bit 63 up at every matching byte, so the units
+above it fill with ones and their windows stay high.
 
 Exit timing
 ~~~~~~~~~~~
@@ -154,6 +162,12 @@
 of the same flow. Every accepted byte gives exactly one exit vector, in
 order, and none is lost.
 
+The window of an unbounded unit is lo to 63. For an instance that starts at
+byte k, its exit bit is high in the exit vectors of bytes k + lo onward,
+for as long as the bytes are in the unit's class. The first byte outside
+the class has the bit low in its own exit vector. A flow switch saves and
+restores the held bit like any other.
+
 Lane handshake
 --------------
 
@@ -444,7 +458,7 @@
      - Register
    * - 0x0000
      - RO
-     - ``ID``: [31:16] 0x5258, [15:8] ``UNITS``, [7:0] revision 2
+     - ``ID``: [31:16] 0x5258, [15:8] ``UNITS``, [7:0] revision 3
    * - 0x0004
      - RW
      - ``LOG_MASK``: [0] log hits, [1] log misses, [2] log evictions,
@@ -539,8 +553,8 @@
        class. Unknown after power-up. Load every word before use.
    * - 0x100 to 0x11F
      - RW
-     - Unit register of unit a - 0x100: [5:0] lo, [14:8] hi, [16] chain,
-       [24] enable. Reset 0.
+     - Unit register of unit a - 0x100: [5:0] lo, [14:8] hi (127 for an
+       unbounded unit), [16] chain, [24] enable. Reset 0.
    * - 0x120
      - RO
      - Tile status: [5:0] ``UNITS``, [8] a switch sequence of lane t is
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -24,9 +24,10 @@
 of the repetition, and bit b means that the instance has matched b + 1 bytes.
 A byte in the unit's class shifts the vector up and puts the entry bit into
 bit 0, a byte outside the class clears it, and a cycle without a byte leaves
-it alone. The unit's exit bit is the OR of the vector over its window, from
-the low bound to the high bound. Up to four units of an aligned group chain
-into one 256-bit vector for bounds up to 256.
+it alone. A unit whose high bound is 127 keeps bit 63 set while bytes match,
+which gives x{n,}. The unit's exit bit is the OR of the vector over its
+window, from the low bound to the high bound. Up to four units of an aligned
+group chain into one 256-bit vector for bounds up to 256.
 
 Each tile serves many flows in turn. At a packet boundary the tag changes, and
 the tile saves the old flow's 2,048 vector bits and restores the new flow's in
@@ -575,6 +576,16 @@
 separate nets. The status word's spare bits read zero. The tile keeps free
 space near the units' top bits and near the status logic.
 
+This revision carries the first change. The unit register and the exit
+timing of an unbounded unit are given in :doc:`interface`.
+
+``ID`` [7:0] reads 3 in this revision. The revision field comes from eight
+tie cells, one for each bit, and each bit has a tie cell of the other value
+placed beside it as a spare, which drives a net of its own with no load. A
+later stepping can therefore change the field by metal alone, rewiring a bit
+to its spare, with no cell added, removed or moved. The second change uses them to go from 3
+to 4.
+
 .. list-table:: ECO limits
    :header-rows: 1
    :widths: 50 50
@@ -589,6 +600,10 @@
      - frozen
    * - New flops
      - join existing clock leaves and scan chains
+   * - Cells added at the top (revision field, ``eco1``)
+     - at most 40, none moved or resized
+   * - Cells added, removed, resized or moved at the top (``eco2``)
+     - none
 
 Sizes and margins
 -----------------
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -83,6 +83,11 @@
      - ``clk`` period in ns. The sign-off tool adds it with 0.8.
    * - ``+loose``
      - Replays a case without checking its accept edges
+   * - ``+cases=DIR``
+     - Reads the model cases from DIR (``tests/cases`` when left out)
+   * - ``+eco``
+     - Goes on after ``+test=review`` with a core reset and the checks of
+       the ECO revision
 
 ``make bench-top`` and ``make bench-tile`` run all twelve runs through the
 sign-off tool, with mutants, at the top and at the tile. To repeat one run,
@@ -188,6 +193,41 @@
        the stall and with every lane offering bytes through it, the last
        with lanes 1 to 3 idle, and a write of 0 that must change nothing.
 
+ECO revisions
+~~~~~~~~~~~~~
+
+The bench of an ECO revision is this bench with the revision's patches
+applied, and ``make eco-bench REV=eco1`` (or ``REV=eco2``) runs it on the
+revision's copy under ``build/``. The revision's own model generates the
+four cases again in that copy, because the first change gives a high bound
+of 127 its new meaning, and every run that replays a case reads them through
+``+cases``. The revision's design files list the same runs as
+``design.json``, with ``+eco`` added to ``+test=review``, so that the count
+stays within the sign-off tool's twelve. The checks of a revision also run
+alone, as ``+test=eco1`` or ``+test=eco2``, from a fresh reset.
+
+In every revision ``+test=regmap`` checks that ``ID`` reads the revision's
+own value, as listed under Configuration registers in :doc:`interface`, and
+the bench's reference expects that value wherever another run reads the
+register.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 82
+
+   * - Revision
+     - Checks
+   * - ``eco1``
+     - Tile 0 holds x{2,64} with high bounds 63, 64 and 126, x{2,} and x{64,}
+       (high bound 127), x{10,256} over units 4 to 7, x{10,} over units 8 to
+       11 and x{5,}. Lane 0 sends 300 matching bytes, one byte outside the
+       class of the unbounded units, 20 matching bytes, one byte outside
+       every class and five more. Each x{2,64} must fall at byte 65 and
+       x{10,256} at byte 257, while each unbounded unit must hold its exit
+       until the first byte outside its class. On tile 2, x{5,} must keep
+       its exit through a switch to another flow and back. Besides the
+       reference, the bench checks these exit bits byte by byte.
+
 Checks in every run
 ~~~~~~~~~~~~~~~~~~~
 
