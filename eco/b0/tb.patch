--- a/tb/rxe_ref.sv
+++ b/tb/rxe_ref.sv
@@ -164,7 +164,7 @@
     expect_read = 1;
     if (address[15:12] == 4'h0) begin
       case (address[11:2])
-        10'h000: value = {16'h5258, 8'(UNITS), 8'h04};
+        10'h000: value = {16'h5258, 8'(UNITS), 8'h05};
         10'h001: value = log_mask;
         10'h002, 10'h003, 10'h004, 10'h005, 10'h006: expect_read = 0;
         default: value = '0;
--- a/tb/rxe_top_tb.sv
+++ b/tb/rxe_top_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [15:0] DESC_HI_ADDR = 16'h0014;
   localparam logic [15:0] STATUS_ADDR = 16'h0018;
   localparam logic [15:0] CONTROL_ADDR = 16'h001C;
-  localparam logic [31:0] ID_VALUE = 32'h5258_2004;
+  localparam logic [31:0] ID_VALUE = 32'h5258_2005;
   localparam logic [31:0] LOG_ALL = 32'h0000_0F07;
   localparam logic [31:0] UNIT_FIELDS = 32'h0101_7F3F;
 
