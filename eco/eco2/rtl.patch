--- a/rtl/tile/rxe_counter_array.sv
+++ b/rtl/tile/rxe_counter_array.sv
@@ -14,12 +14,14 @@
   input  logic [UNITS-1:0]       chain,
   input  logic [UNITS-1:0]       unbounded,
   input  logic [UNITS-1:0][63:0] restore_bus,
-  output logic [UNITS-1:0][63:0] vector
+  output logic [UNITS-1:0][63:0] vector,
+  output logic                   overrun
 );
 
   logic [UNITS-1:0] shift_out;
   logic [UNITS-1:0] chain_select;
   logic [UNITS-1:0] chain_in;
+  logic [UNITS-1:0] lost;
 
   for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
 
@@ -49,6 +51,11 @@
       .shift_out    (shift_out[unit])
     );
 
+    // Flag a live bit shifted out of a bounded unit at the end of its chain
+    assign lost[unit] = shift[unit] & shift_out[unit] & ~chain[unit] & ~unbounded[unit];
+
   end
 
+  assign overrun = |lost;
+
 endmodule
--- a/rtl/tile/rxe_tile.sv
+++ b/rtl/tile/rxe_tile.sv
@@ -55,6 +55,7 @@
   logic [UNITS-1:0]       inject;
   logic [UNITS-1:0][63:0] vector;
   logic [UNITS-1:0][63:0] restore_bus;
+  logic                   overrun;
 
   // Chains are stitched after placement
   assign scan_out = '0;
@@ -73,6 +74,7 @@
     .chain           (chain),
     .enable          (enable),
     .switch_running  (switch_running),
+    .overrun         (overrun),
     .unit_write      (unit_write),
     .unit_index      (unit_index),
     .write_data      (write_data),
@@ -143,7 +145,8 @@
     .chain       (chain),
     .unbounded   (unbounded),
     .restore_bus (restore_bus),
-    .vector      (vector)
+    .vector      (vector),
+    .overrun     (overrun)
   );
 
   rxe_context_store #(.UNITS(UNITS)) u_context (
--- a/rtl/tile/rxe_tile_cfg.sv
+++ b/rtl/tile/rxe_tile_cfg.sv
@@ -16,6 +16,7 @@
   input  logic [UNITS-1:0]      chain,
   input  logic [UNITS-1:0]      enable,
   input  logic                  switch_running,
+  input  logic                  overrun,
   output logic                  unit_write,
   output logic [4:0]            unit_index,
   output logic [31:0]           write_data,
@@ -33,6 +34,8 @@
   logic        is_unit;
   logic        is_status;
   logic [31:0] unit_word;
+  logic        overrun_clear;
+  logic        overrun_flag;
   logic [31:0] status_word;
   logic [31:0] register_word;
   logic        done_next;
@@ -82,11 +85,24 @@
     end
   end
 
+  // Overrun flag
+  // Writing a one to bit 9 of the status word clears the flag. A new overrun
+  // in the same cycle wins, so that no event is lost.
+  assign overrun_clear = request & write_held & is_status & write_data[9];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      overrun_flag <= 1'b0;
+    else
+      overrun_flag <= overrun | (overrun_flag & ~overrun_clear);
+  end
+
   // Status word, whose other bits are spare
   always_comb begin
     status_word      = '0;
     status_word[5:0] = 6'(UNITS);
     status_word[8]   = switch_running;
+    status_word[9]   = overrun_flag;
   end
 
   assign register_word = is_unit ? unit_word : (is_status ? status_word : '0);
--- a/rtl/top/rxe_cfg_router.sv
+++ b/rtl/top/rxe_cfg_router.sv
@@ -39,7 +39,7 @@
 
   localparam int TILES = 4;
 
-  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
 
   // Register word addresses
   localparam logic [9:0] REG_ID         = 10'h000;
