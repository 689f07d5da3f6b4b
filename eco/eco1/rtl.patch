--- a/rtl/tile/rxe_counter_array.sv
+++ b/rtl/tile/rxe_counter_array.sv
@@ -12,6 +12,7 @@
   input  logic [UNITS-1:0]       take_own,
   input  logic [UNITS-1:0]       inject,
   input  logic [UNITS-1:0]       chain,
+  input  logic [UNITS-1:0]       unbounded,
   input  logic [UNITS-1:0][63:0] restore_bus,
   output logic [UNITS-1:0][63:0] vector
 );
@@ -42,6 +43,7 @@
       .inject       (inject[unit]),
       .chain_select (chain_select[unit]),
       .chain_in     (chain_in[unit]),
+      .unbounded    (unbounded[unit]),
       .restore_bus  (restore_bus[unit]),
       .vector       (vector[unit]),
       .shift_out    (shift_out[unit])
--- a/rtl/tile/rxe_counter_unit.sv
+++ b/rtl/tile/rxe_counter_unit.sv
@@ -11,6 +11,7 @@
   input  logic        inject,
   input  logic        chain_select,
   input  logic        chain_in,
+  input  logic        unbounded,
   input  logic [63:0] restore_bus,
   output logic [63:0] vector,
   output logic        shift_out
@@ -43,10 +44,11 @@
   // because the unbounded-repetition and overrun changes patch each of them alone.
   assign shift_out = source[63];
 
+  // Hold bit 63 of an unbounded unit while it matches
   always_comb begin
     if (shift) begin
       low_next = {source[61:0], shift_in};
-      top_next = source[62];
+      top_next = source[62] | (unbounded & source[63]);
     end else if (clear) begin
       low_next = '0;
       top_next = 1'b0;
--- a/rtl/tile/rxe_tile.sv
+++ b/rtl/tile/rxe_tile.sv
@@ -42,6 +42,7 @@
   logic [UNITS-1:0][5:0]  low_bound;
   logic [UNITS-1:0][6:0]  high_bound;
   logic [UNITS-1:0]       chain;
+  logic [UNITS-1:0]       unbounded;
   logic [UNITS-1:0]       enable;
   logic                   load_first;
   logic                   load_second;
@@ -91,6 +92,7 @@
     .low_bound  (low_bound),
     .high_bound (high_bound),
     .chain      (chain),
+    .unbounded  (unbounded),
     .enable     (enable)
   );
 
@@ -139,6 +141,7 @@
     .take_own    (take_own),
     .inject      (inject),
     .chain       (chain),
+    .unbounded   (unbounded),
     .restore_bus (restore_bus),
     .vector      (vector)
   );
--- a/rtl/tile/rxe_unit_regs.sv
+++ b/rtl/tile/rxe_unit_regs.sv
@@ -11,6 +11,7 @@
   output logic [UNITS-1:0][5:0] low_bound,
   output logic [UNITS-1:0][6:0] high_bound,
   output logic [UNITS-1:0]      chain,
+  output logic [UNITS-1:0]      unbounded,
   output logic [UNITS-1:0]      enable
 );
 
@@ -40,6 +41,9 @@
     assign high_bound[unit] = high_q;
     assign enable[unit]     = enable_q;
 
+    // High bound of 127 for x{n,}
+    assign unbounded[unit] = &high_q;
+
     // Chain bit, absent on the last unit of a group
     if (unit % 4 == 3) begin : g_last
       assign chain[unit] = 1'b0;
--- a/rtl/top/rxe_cfg_router.sv
+++ b/rtl/top/rxe_cfg_router.sv
@@ -39,7 +39,7 @@
 
   localparam int TILES = 4;
 
-  localparam logic [31:0] ID_VALUE = {16'h5258, 8'(UNITS), 8'h02};
+  localparam logic [7:0] REVISION = 8'h03;
 
   // Register word addresses
   localparam logic [9:0] REG_ID         = 10'h000;
@@ -77,6 +77,13 @@
   logic [3:0]  log_lanes_q;
   logic        tile_done_q;
   logic [31:0] tile_rdata_q;
+  logic [7:0]  revision;
+
+  rxe_revision #(
+    .VALUE (REVISION)
+  ) u_revision (
+    .revision (revision)
+  );
 
   rxe_sync2 u_request_sync (
     .clk      (clk),
@@ -132,7 +139,7 @@
     local_data = 32'd0;
     if (top_space) begin
       case (word)
-        REG_ID:         local_data = ID_VALUE;
+        REG_ID:         local_data = {16'h5258, 8'(UNITS), revision};
         REG_LOG_MASK:   local_data = {20'd0, log_lanes_q, 5'd0, log_kinds_q};
         REG_DESC_COUNT: local_data = {24'd0, desc_count};
         REG_DROP_COUNT: local_data = drop_count;
--- /dev/null
+++ b/rtl/top/rxe_revision.sv
@@ -0,0 +1,29 @@
+// Revision field
+
+module rxe_revision #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] revision
+);
+
+  // Give each bit a tie cell of each value, so that a later stepping can
+  // change the field by metal alone. The cell that the value leaves
+  // unconnected is its spare.
+  for (genvar b = 0; b < 8; b++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *)
+    TIEHIx1_ASAP7_75t_L u_high (
+      .H (high)
+    );
+
+    (* keep *)
+    TIELOx1_ASAP7_75t_L u_low (
+      .L (low)
+    );
+
+    assign revision[b] = VALUE[b] ? high : low;
+  end
+
+endmodule
