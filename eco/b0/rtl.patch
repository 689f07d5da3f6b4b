--- /dev/null
+++ b/rtl/common/rxe_macro_clock_gate.sv
@@ -0,0 +1,24 @@
+// Macro clock gate wrapper, stepping B0
+//
+// Gates an SRAM's clock by the macro's own enable. The cell's latch is open
+// while clk is low, so the gate passes exactly the rising edges at which the
+// macro samples its enable high. test_enable, tied to scan_en, holds the gate
+// open in scan shift, so that the macros are clocked there as before. The
+// cell is the one that drives an SRAM clock pin within its slew limits, and
+// the one exception to the flow's don't-use list, in this stepping only.
+
+module rxe_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/common/rxe_ram_128x64.sv
+++ b/rtl/common/rxe_ram_128x64.sv
@@ -2,6 +2,7 @@
 
 module rxe_ram_128x64 (
   input  logic           clk,
+  input  logic           test_enable,
   input  logic           enable,
   input  logic           write,
   input  logic [6:0]     address,
@@ -9,8 +10,18 @@
   output logic [63:0]    read_data
 );
 
+  logic macro_clk;
+
+  // The macro's clock runs only in the cycles that it is enabled
+  rxe_macro_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/common/rxe_ram_256x32.sv
+++ b/rtl/common/rxe_ram_256x32.sv
@@ -2,6 +2,7 @@
 
 module rxe_ram_256x32 (
   input  logic           clk,
+  input  logic           test_enable,
   input  logic           enable,
   input  logic           write,
   input  logic [7:0]     address,
@@ -9,8 +10,18 @@
   output logic [31:0]    read_data
 );
 
+  logic macro_clk;
+
+  // The macro's clock runs only in the cycles that it is enabled
+  rxe_macro_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/common/rxe_ram_64x256.sv
+++ b/rtl/common/rxe_ram_64x256.sv
@@ -2,6 +2,7 @@
 
 module rxe_ram_64x256 (
   input  logic           clk,
+  input  logic           test_enable,
   input  logic           enable,
   input  logic           write,
   input  logic [5:0]     address,
@@ -9,8 +10,18 @@
   output logic [255:0]   read_data
 );
 
+  logic macro_clk;
+
+  // The macro's clock runs only in the cycles that it is enabled
+  rxe_macro_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/tile/rxe_class_table.sv
+++ b/rtl/tile/rxe_class_table.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             in_valid,
   input  logic [7:0]       in_byte,
   input  logic [UNITS-1:0] in_entry,
@@ -66,7 +67,8 @@
   assign ram_address = table_grant ? table_address : ingress_byte;
 
   rxe_ram_256x32 u_class_ram (
-    .clk        (clk),
+    .clk         (clk),
+    .test_enable (scan_en),
     .enable     (ram_enable),
     .write      (ram_write),
     .address    (ram_address),
--- a/rtl/tile/rxe_context_store.sv
+++ b/rtl/tile/rxe_context_store.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
   input  logic                   sw_start,
   input  logic                   sw_save,
   input  logic [4:0]             sw_save_slot,
@@ -118,7 +119,8 @@
     end
 
     rxe_ram_64x256 u_context_ram (
-      .clk        (clk),
+      .clk         (clk),
+      .test_enable (scan_en),
       .enable     (ram_enable),
       .write      (ram_write),
       .address    (ram_address),
--- a/rtl/tile/rxe_tile.sv
+++ b/rtl/tile/rxe_tile.sv
@@ -101,6 +101,7 @@
   rxe_class_table #(.UNITS(UNITS)) u_class_table (
     .clk              (clk),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .in_valid         (in_valid),
     .in_byte          (in_byte),
     .in_entry         (in_entry[UNITS-1:0]),
@@ -152,6 +153,7 @@
   rxe_context_store #(.UNITS(UNITS)) u_context (
     .clk            (clk),
     .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .sw_start       (sw_start),
     .sw_save        (sw_save),
     .sw_save_slot   (sw_save_slot),
--- a/rtl/top/rxe_cfg_router.sv
+++ b/rtl/top/rxe_cfg_router.sv
@@ -39,7 +39,7 @@
 
   localparam int TILES = 4;
 
-  localparam logic [7:0] REVISION = 8'h04;
+  localparam logic [7:0] REVISION = 8'h05;
 
   // Register word addresses
   localparam logic [9:0] REG_ID         = 10'h000;
--- a/rtl/top/rxe_desc_queue.sv
+++ b/rtl/top/rxe_desc_queue.sv
@@ -3,6 +3,7 @@
 module rxe_desc_queue (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic [2:0]       log_kinds,
   input  logic [3:0]       log_lanes,
   input  logic [3:0]       log_copy,
@@ -177,7 +178,8 @@
   end
 
   rxe_ram_128x64 u_queue (
-    .clk        (clk),
+    .clk         (clk),
+    .test_enable (scan_en),
     .enable     (write | pop_read),
     .write      (write),
     .address    (write ? tail_q : head_q),
--- a/rtl/top/rxe_flow_directory.sv
+++ b/rtl/top/rxe_flow_directory.sv
@@ -45,6 +45,10 @@
   assign probe_taken = probe_read & ~lookup_read;
   assign write_taken = (write_request[0] | write_request[1]) & ~lookup_read;
 
+  // The ways' clocks are not gated. Their enable holds the lookup, which
+  // comes late from the lane ports, and a clock gate samples its enable a
+  // gate delay before the way's clock pin, with a setup of 77 to 95 ps at SS
+  // against the way's 50 ps.
   rxe_ram_256x64 u_way0 (
     .clk        (clk),
     .enable     (enable[0]),
--- a/rtl/top/rxe_top.sv
+++ b/rtl/top/rxe_top.sv
@@ -507,6 +507,7 @@
   rxe_desc_queue u_desc_queue (
     .clk         (clk),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .log_kinds   (log_kinds),
     .log_lanes   (log_lanes),
     .log_copy    (log_copy),
