--- a/model/check_model.py
+++ b/model/check_model.py
@@ -404,7 +404,7 @@
           [(2, rxe.MISS), (1, rxe.MISS)])
 
     # registers
-    check("ID", model.apb_read(rxe.REG_ID), 0x52582004)
+    check("ID", model.apb_read(rxe.REG_ID), 0x52582005)
     check("tile status", model.apb_read(rxe.tile_address(3, rxe.TILE_STATUS_WORD)), 32)
     check("unmapped reads zero", model.apb_read(0x0020), 0)
 
--- a/model/rxe_model.py
+++ b/model/rxe_model.py
@@ -517,7 +517,7 @@
     def apb_read(self, addr):
         addr &= 0xFFFC
         if addr == REG_ID:
-            return 0x5258 << 16 | self.units << 8 | 4
+            return 0x5258 << 16 | self.units << 8 | 5
         if addr == REG_LOG_MASK:
             return self.log.mask
         if addr == REG_DESC_COUNT:
