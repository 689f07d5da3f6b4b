--- a/model/rxe_model.py
+++ b/model/rxe_model.py
@@ -50,6 +50,7 @@
 CLASS_WORDS = 0x100
 UNIT_WORDS = 0x100
 TILE_STATUS_WORD = 0x120
+OVERRUN_BIT = 9
 
 
 class ModelError(Exception):
@@ -122,6 +123,7 @@
         self.classes = [None] * BYTE_VALUES
         self.vectors = [0] * units
         self.contexts = [None] * SLOTS
+        self.overrun = False
         self._chains = None
 
     def write(self, word, data):
@@ -130,6 +132,8 @@
         elif UNIT_WORDS <= word < UNIT_WORDS + len(self.units):
             self.units[word - UNIT_WORDS].write(data)
             self._chains = None
+        elif word == TILE_STATUS_WORD and data >> OVERRUN_BIT & 1:
+            self.overrun = False
 
     def read(self, word):
         if word < CLASS_WORDS:
@@ -139,7 +143,7 @@
         if UNIT_WORDS <= word < UNIT_WORDS + len(self.units):
             return self.units[word - UNIT_WORDS].read()
         if word == TILE_STATUS_WORD:
-            return len(self.units)
+            return len(self.units) | int(self.overrun) << OVERRUN_BIT
         return 0
 
     def chains(self):
@@ -173,6 +177,10 @@
                 feed = entry >> u & 1
             vector = (old[u] << 1 | feed) & VECTOR_MASK
 
+            # an instance leaves a bounded unit that ends its chain
+            if old[u] >> TOP_BIT and not unit.chain and not unit.unbounded:
+                self.overrun = True
+
             # an unbounded unit keeps bit 63 while it matches
             if unit.unbounded:
                 vector |= old[u] & 1 << TOP_BIT
@@ -509,7 +517,7 @@
     def apb_read(self, addr):
         addr &= 0xFFFC
         if addr == REG_ID:
-            return 0x5258 << 16 | self.units << 8 | 3
+            return 0x5258 << 16 | self.units << 8 | 4
         if addr == REG_LOG_MASK:
             return self.log.mask
         if addr == REG_DESC_COUNT:
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -174,6 +174,43 @@
     check("x{5,} across a switch", bits(result.accepts[2], 0), [0] * 4 + [1] * 66 + [0] * 5 + [1] * 2)
 
 
+# overrun flag
+
+def check_overrun():
+    print("overrun flag")
+
+    def status(units, length, tile=1, entry=1, tail=()):
+        model = block(only_a, [(tile, unit, data) for unit, data in units])
+        streams = [[], [], [], []]
+        streams[tile] = packet(0x0C01, length, {0: entry}) + list(tail)
+        model.run(streams)
+        return model
+
+    def flag(model, tile=1):
+        return model.apb_read(rxe.tile_address(tile, rxe.TILE_STATUS_WORD)) >> rxe.OVERRUN_BIT & 1
+
+    x1_64 = [(0, rxe.unit_word(0, 63))]
+    check("x{1,64} after 64 bytes", flag(status(x1_64, 64)), 0)
+    model = status(x1_64, 65)
+    check("x{1,64} after 65 bytes", flag(model), 1)
+    check("tile status word with the flag", model.apb_read(rxe.tile_address(1, rxe.TILE_STATUS_WORD)), 0x220)
+    check("other tiles keep their flags clear", [flag(model, tile) for tile in (0, 2, 3)], [0, 0, 0])
+    check("a read leaves the flag set", flag(model), 1)
+    model.apb_write(rxe.tile_address(1, rxe.TILE_STATUS_WORD), 0xFFFFFDFF)
+    check("a write with bit 9 clear keeps the flag", flag(model), 1)
+    model.apb_write(rxe.tile_address(1, rxe.TILE_STATUS_WORD), 0x200)
+    check("a write with bit 9 set clears the flag", flag(model), 0)
+
+    # byte 0x62 is outside every class, so it clears the vector with bit 63 set
+    check("a clear is no overrun", flag(status(x1_64, 64, tail=[(0, 0x0C01, 0x62, 0)])), 0)
+    x1_128 = [(4, rxe.unit_word(0, 63, chain=True)), (5, rxe.unit_word(0, 63))]
+    check("x{1,128}, lower unit shifts out", flag(status(x1_128, 128, entry=1 << 4)), 0)
+    check("x{1,128} after 129 bytes", flag(status(x1_128, 129, entry=1 << 4)), 1)
+    check("x{1,} after 200 bytes", flag(status([(0, rxe.unit_word(0, 127))], 200)), 0)
+    check("unit 3 with its chain bit written", flag(status([(3, rxe.unit_word(0, 63, chain=True))], 65, entry=1 << 3)), 1)
+    check("disabled unit", flag(status([(0, rxe.unit_word(0, 63, enable=False))], 65)), 0)
+
+
 # lane timing and a restore
 
 def check_restore():
@@ -367,7 +404,7 @@
           [(2, rxe.MISS), (1, rxe.MISS)])
 
     # registers
-    check("ID", model.apb_read(rxe.REG_ID), 0x52582003)
+    check("ID", model.apb_read(rxe.REG_ID), 0x52582004)
     check("tile status", model.apb_read(rxe.tile_address(3, rxe.TILE_STATUS_WORD)), 32)
     check("unmapped reads zero", model.apb_read(0x0020), 0)
 
@@ -424,6 +461,7 @@
     check_windows()
     check_chains()
     check_unbounded()
+    check_overrun()
     check_restore()
     check_spacing()
     check_directory()
--- a/model/README.rst
+++ b/model/README.rst
@@ -197,3 +197,10 @@
    A unit whose high bound is 127 ORs its old bit 63 into the new one at
    every byte in its class. A chained unit above it takes the old bit 63 as
    usual, so it keeps taking in ones.
+
+Overrun flag
+   A tile's flag is set during the replay by any byte in the class of an
+   enabled unit whose bit 63 is set, whose high bound is not 127 and whose
+   chain bit reads 0. It is read after the traffic in the tile status word,
+   and a write of that word with bit 9 set clears it. The model does not
+   time the flag against APB reads.
