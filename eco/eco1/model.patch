--- a/model/rxe_model.py
+++ b/model/rxe_model.py
@@ -9,6 +9,7 @@
 VECTOR_MASK = (1 << VECTOR_BITS) - 1
 TOP_BIT = VECTOR_BITS - 1
 BYTE_VALUES = 256
+UNBOUNDED = 0x7F
 
 SETS = 256
 WAYS = 2
@@ -100,6 +101,10 @@
         return unit_word(self.lo, self.hi, self.chain, self.enable)
 
     @property
+    def unbounded(self):
+        return self.hi == UNBOUNDED
+
+    @property
     def window(self):
         # high bounds 64 to 127 act as 63
         top = min(self.hi, TOP_BIT)
@@ -166,7 +171,12 @@
                 feed = old[u - 1] >> TOP_BIT
             else:
                 feed = entry >> u & 1
-            new.append((old[u] << 1 | feed) & VECTOR_MASK)
+            vector = (old[u] << 1 | feed) & VECTOR_MASK
+
+            # an unbounded unit keeps bit 63 while it matches
+            if unit.unbounded:
+                vector |= old[u] & 1 << TOP_BIT
+            new.append(vector)
         self.vectors = new
         return self.exit_vector()
 
@@ -499,7 +509,7 @@
     def apb_read(self, addr):
         addr &= 0xFFFC
         if addr == REG_ID:
-            return 0x5258 << 16 | self.units << 8 | 2
+            return 0x5258 << 16 | self.units << 8 | 3
         if addr == REG_LOG_MASK:
             return self.log.mask
         if addr == REG_DESC_COUNT:
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -102,10 +102,11 @@
     model = block(only_a, units)
     result = model.run([packet(1, 66, {0: 0xFF}), [], [], []])
     x2_64 = [0] + [1] * 63 + [0, 0]
-    for unit in range(4):
+    for unit in range(3):
         check("x{2,64} with hi %d" % (units[unit][2] >> 8 & 0x7F), bits(result.accepts[0], unit), x2_64)
+    check("x{2,} with hi 127", bits(result.accepts[0], 3), [0] + [1] * 65)
     check("x{2,63}", bits(result.accepts[0], 4), [0] + [1] * 62 + [0, 0, 0])
-    check("x{64,64} from lo 63, hi 127", bits(result.accepts[0], 5), [0] * 63 + [1, 0, 0])
+    check("x{64,} from lo 63, hi 127", bits(result.accepts[0], 5), [0] * 63 + [1, 1, 1])
     check("lo above hi is empty", bits(result.accepts[0], 6), [0] * 66)
     check("disabled unit", bits(result.accepts[0], 7), [0] * 66)
 
@@ -137,6 +138,42 @@
     check("x{60,70} unit 4 reads zero", bits(result.accepts[0], 4), [0] * 75)
 
 
+# unbounded units
+
+def check_unbounded():
+    print("unbounded")
+
+    # x{5,}, x{1,64} with hi 126 and x{64,}, then a byte that only unit 1 takes
+    def classes(tile, byte):
+        return {0x61: 0xFFFFFFFF, 0x62: 0x2}.get(byte, 0)
+
+    units = [(0, 0, rxe.unit_word(4, 127)), (0, 1, rxe.unit_word(0, 126)), (0, 2, rxe.unit_word(63, 127))]
+    model = block(classes, units)
+    stream = packet(1, 200, {0: 0x7}) + [(0, 1, 0x62, 0)] + packet(1, 10, {1: 0x1})
+    result = model.run([stream, [], [], []])
+    accepts = result.accepts[0]
+    check("x{5,} holds, clears and starts again", bits(accepts, 0), [0] * 4 + [1] * 196 + [0] * 6 + [1] * 5)
+    check("x{1,64} with hi 126 ends at byte 64", bits(accepts, 1), [1] * 64 + [0] * 147)
+    check("x{64,} holds until the clearing byte", bits(accepts, 2), [0] * 63 + [1] * 137 + [0] * 11)
+
+    # x{10,} and x{10,256} over four units each
+    units = [(0, 4, rxe.unit_word(9, 63, chain=True)), (0, 5, rxe.unit_word(0, 63, chain=True)),
+             (0, 6, rxe.unit_word(0, 63, chain=True)), (0, 7, rxe.unit_word(0, 127)),
+             (0, 8, rxe.unit_word(9, 63, chain=True)), (0, 9, rxe.unit_word(0, 63, chain=True)),
+             (0, 10, rxe.unit_word(0, 63, chain=True)), (0, 11, rxe.unit_word(0, 63))]
+    model = block(only_a, units)
+    result = model.run([packet(1, 300, {0: 1 << 4 | 1 << 8}), [], [], []])
+    accepts = result.accepts[0]
+    check("x{10,} exit at unit 7", bits(accepts, 7), [0] * 9 + [1] * 291)
+    check("x{10,256} exit at unit 11", bits(accepts, 11), [0] * 9 + [1] * 247 + [0] * 44)
+
+    # the held bit is saved and restored with its flow
+    model = block(every_byte, [(2, 0, rxe.unit_word(4, 127))])
+    stream = packet(0x0A01, 70, {0: 1}) + packet(0x0B02, 5) + packet(0x0A01, 2)
+    result = model.run([[], [], stream, []])
+    check("x{5,} across a switch", bits(result.accepts[2], 0), [0] * 4 + [1] * 66 + [0] * 5 + [1] * 2)
+
+
 # lane timing and a restore
 
 def check_restore():
@@ -330,7 +367,7 @@
           [(2, rxe.MISS), (1, rxe.MISS)])
 
     # registers
-    check("ID", model.apb_read(rxe.REG_ID), 0x52582002)
+    check("ID", model.apb_read(rxe.REG_ID), 0x52582003)
     check("tile status", model.apb_read(rxe.tile_address(3, rxe.TILE_STATUS_WORD)), 32)
     check("unmapped reads zero", model.apb_read(0x0020), 0)
 
@@ -386,6 +423,7 @@
 def main():
     check_windows()
     check_chains()
+    check_unbounded()
     check_restore()
     check_spacing()
     check_directory()
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -462,14 +462,14 @@
     case.log_mask = LOG_ALL
     a, b, c = 0x61, 0x62, 0x63
 
-    # tile 0: 7-bit high bound
+    # tile 0: aliases of the high bound, and x{64,} in unit 5
     units = case.units[0]
-    for unit, hi in enumerate((63, 64, 100, 127)):
+    for unit, hi in enumerate((63, 64, 100, 126)):
         units[unit] = rxe.unit_word(1, hi)
     units[4] = rxe.unit_word(1, 62)
     units[5] = rxe.unit_word(63, 127)
     units[6] = rxe.unit_word(10, 5)
-    for first, hi in ((8, 63), (12, 127), (16, 64)):
+    for first, hi in ((8, 63), (12, 126), (16, 64)):
         units[first] = rxe.unit_word(49, hi, chain=True)
         units[first + 1] = rxe.unit_word(0, 35)
     for byte in (a, b):
--- a/model/README.rst
+++ b/model/README.rst
@@ -192,3 +192,8 @@
    An upper unit takes bit 63 of the lower unit's vector as it was before
    the update by the same byte, whether or not the byte is in the lower
    unit's class. Its own entry bit is ignored.
+
+Unbounded unit
+   A unit whose high bound is 127 ORs its old bit 63 into the new one at
+   every byte in its class. A chained unit above it takes the old bit 63 as
+   usual, so it keeps taking in ones.
