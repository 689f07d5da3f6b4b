diff -ruN a/rtl/tile/rxe_counter_array.sv b/rtl/tile/rxe_counter_array.sv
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
diff -ruN a/rtl/tile/rxe_counter_unit.sv b/rtl/tile/rxe_counter_unit.sv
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
diff -ruN a/rtl/tile/rxe_tile.sv b/rtl/tile/rxe_tile.sv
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
diff -ruN a/rtl/tile/rxe_unit_regs.sv b/rtl/tile/rxe_unit_regs.sv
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
