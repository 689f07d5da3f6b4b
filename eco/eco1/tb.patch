--- a/tb/rxe_ref.sv
+++ b/tb/rxe_ref.sv
@@ -154,7 +154,7 @@
     expect_read = 1;
     if (address[15:12] == 4'h0) begin
       case (address[11:2])
-        10'h000: value = {16'h5258, 8'(UNITS), 8'h02};
+        10'h000: value = {16'h5258, 8'(UNITS), 8'h03};
         10'h001: value = log_mask;
         10'h002, 10'h003, 10'h004, 10'h005, 10'h006: expect_read = 0;
         default: value = '0;
@@ -224,9 +224,13 @@
         bit_in = old[u - 1][63];
       else
         bit_in = entry[u];
-      if (word[u] && unit_enable[lane][u])
+      if (word[u] && unit_enable[lane][u]) begin
         vector[lane][u] = {old[u][62:0], bit_in};
-      else
+
+        // an unbounded unit keeps bit 63 while it matches
+        if (unit_hi[lane][u] == 7'h7F)
+          vector[lane][u][63] = vector[lane][u][63] | old[u][63];
+      end else
         vector[lane][u] = '0;
     end
     accept_byte = exit_of(lane);
--- a/tb/rxe_top_tb.sv
+++ b/tb/rxe_top_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [15:0] DESC_HI_ADDR = 16'h0014;
   localparam logic [15:0] STATUS_ADDR = 16'h0018;
   localparam logic [15:0] CONTROL_ADDR = 16'h001C;
-  localparam logic [31:0] ID_VALUE = 32'h5258_2002;
+  localparam logic [31:0] ID_VALUE = 32'h5258_2003;
   localparam logic [31:0] LOG_ALL = 32'h0000_0F07;
   localparam logic [31:0] UNIT_FIELDS = 32'h0101_7F3F;
 
@@ -1266,8 +1266,11 @@
   task automatic load_case(input string name);
     string folder;
     string path;
+    string root;
     int    words;
-    folder = {"tests/cases/", name, "/"};
+    root = "tests/cases";
+    void'($value$plusargs("cases=%s", root));
+    folder = {root, "/", name, "/"};
 
     read_words({folder, "config.hex"}, words);
     case_config_length = 0;
@@ -2992,6 +2995,159 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Unbounded repetition
+
+  localparam logic [7:0] MATCH_BYTE = 8'h61;
+  localparam logic [7:0] OTHER_BYTE = 8'h62;
+  localparam logic [7:0] CLEAR_BYTE = 8'h63;
+
+  logic [31:0] seen_exit [LANES][$];
+
+  // Keep every exit vector that a lane delivers, in order
+  always @(posedge clk)
+    for (int lane = 0; lane < LANES; lane++)
+      if (exit_valid[lane] === 1'b1 && exit_ready[lane] === 1'b1)
+        seen_exit[lane].push_back(exit_vector[lane]);
+
+  task automatic unit_window(input int tile, input int unit, input int lo, input int hi,
+                             input bit chain);
+    logic [31:0] word;
+    word = '0;
+    word[5:0] = 6'(lo);
+    word[14:8] = 7'(hi);
+    word[16] = chain;
+    word[24] = 1'b1;
+    reg_write(unit_address(tile, unit), word);
+  endtask
+
+  // Offer count bytes of one value at full rate, with the entry vector on
+  // the first bytes alone
+  task automatic send_run(input int lane, input logic [15:0] flow, input logic [7:0] value,
+                          input logic [31:0] entry, input int count, input int entries = 1);
+    manual[lane] = 1;
+    @(posedge clk);
+    #(clk_period * 0.1);
+    for (int k = 0; k < count; k++) begin
+      manual_flow[lane] = flow;
+      manual_value[lane] = value;
+      manual_entry[lane] = (k < entries) ? entry : 32'h0;
+      manual_valid[lane] = 1;
+      do
+        @(posedge clk);
+      while (in_ready[lane] !== 1'b1);
+      #(clk_period * 0.1);
+    end
+    manual_valid[lane] = 0;
+  endtask
+
+  // Check one unit's exit bit for bytes first to last of a lane
+  function automatic void expect_exit(input int lane, input int unit, input int first,
+                                      input int last, input bit value, input string what);
+    int wrong;
+    wrong = 0;
+    for (int k = first; k <= last; k++)
+      if (k >= seen_exit[lane].size() || seen_exit[lane][k][unit] !== value)
+        wrong++;
+    if (wrong > 0)
+      fail($sformatf("%s: exit bit %0d of lane %0d differs from %0d at %0d of bytes %0d to %0d",
+                     what, unit, lane, value, wrong, first, last));
+  endfunction
+
+  // Check tiles 0 and 2, which must be idle and hold no flow
+  task automatic unbounded_units();
+    int first;
+
+    note("high bounds of 63 to 127 and chains on tile 0");
+    reg_write(class_address(0, MATCH_BYTE), 32'hFFFF_FFFF);
+    reg_write(class_address(0, OTHER_BYTE), ~(32'h1 << 3 | 32'h1 << 12));
+    reg_write(class_address(0, CLEAR_BYTE), 32'h0);
+    unit_window(0, 0, 1, 63, 0);
+    unit_window(0, 1, 1, 64, 0);
+    unit_window(0, 2, 1, 126, 0);
+    unit_window(0, 3, 1, 127, 0);
+    for (int u = 4; u < 12; u++)
+      unit_window(0, u, (u % 4 == 0) ? 9 : 0, (u == 11) ? 127 : 63, 1);
+    unit_window(0, 12, 63, 127, 0);
+    unit_window(0, 13, 4, 127, 0);
+
+    // x{2,64} three ways, x{2,}, x{10,256}, x{10,}, x{64,} and x{5,}
+    first = seen_exit[0].size();
+    send_run(0, 16'h0E01, MATCH_BYTE, 32'h0000_311F, 300);
+    send_run(0, 16'h0E01, OTHER_BYTE, 32'h0, 1);
+    send_run(0, 16'h0E01, MATCH_BYTE, 32'h0, 20);
+    send_run(0, 16'h0E01, CLEAR_BYTE, 32'h0, 1);
+    send_run(0, 16'h0E01, MATCH_BYTE, 32'h0, 5);
+    wait_quiet(12, "eco1");
+    if (seen_exit[0].size() - first != 327)
+      fail($sformatf("eco1: lane 0 delivered %0d exit vectors for 327 bytes",
+                     seen_exit[0].size() - first));
+    for (int u = 0; u < 3; u++) begin
+      expect_exit(0, u, first, first, 0, "x{2,64} before its low bound");
+      expect_exit(0, u, first + 1, first + 63, 1, "x{2,64} inside its window");
+      expect_exit(0, u, first + 64, first + 326, 0, "x{2,64} once the instance has left bit 63");
+    end
+    expect_exit(0, 3, first, first, 0, "x{2,} before its low bound");
+    expect_exit(0, 3, first + 1, first + 299, 1, "x{2,} while bytes match");
+    expect_exit(0, 3, first + 300, first + 326, 0, "x{2,} from the byte outside its class");
+    expect_exit(0, 7, first, first + 8, 0, "x{10,256} before its low bound");
+    expect_exit(0, 7, first + 9, first + 255, 1, "x{10,256} inside its window");
+    expect_exit(0, 7, first + 256, first + 326, 0, "x{10,256} after byte 256");
+    expect_exit(0, 11, first, first + 8, 0, "x{10,} before its low bound");
+    expect_exit(0, 11, first + 9, first + 320, 1, "x{10,} while bytes match");
+    expect_exit(0, 11, first + 321, first + 326, 0, "x{10,} from the clearing byte");
+    expect_exit(0, 12, first, first + 62, 0, "x{64,} before its low bound");
+    expect_exit(0, 12, first + 63, first + 299, 1, "x{64,} while bytes match");
+    expect_exit(0, 12, first + 300, first + 326, 0, "x{64,} from the byte outside its class");
+    expect_exit(0, 13, first + 4, first + 320, 1, "x{5,} across a byte in its class");
+    expect_exit(0, 13, first + 321, first + 326, 0, "x{5,} from the clearing byte");
+    for (int u = 4; u < 11; u++)
+      if (u != 7)
+        expect_exit(0, u, first, first + 326, 0, "lower unit of a chain");
+
+    note("held bit 63 across a switch on tile 2");
+    reg_write(class_address(2, MATCH_BYTE), 32'hFFFF_FFFF);
+    unit_window(2, 0, 4, 127, 0);
+    unit_window(2, 1, 4, 63, 0);
+    first = seen_exit[2].size();
+    send_run(2, 16'h2A01, MATCH_BYTE, 32'h3, 80);
+    send_run(2, 16'h2B02, MATCH_BYTE, 32'h0, 6);
+    send_run(2, 16'h2A01, MATCH_BYTE, 32'h0, 3);
+    wait_quiet(12, "eco1 restore");
+    expect_exit(2, 0, first + 4, first + 79, 1, "x{5,} before the switch");
+    expect_exit(2, 0, first + 80, first + 85, 0, "x{5,} in the other flow");
+    expect_exit(2, 0, first + 86, first + 88, 1, "x{5,} after its restore");
+    expect_exit(2, 1, first + 4, first + 63, 1, "x{5,64} inside its window");
+    expect_exit(2, 1, first + 64, first + 88, 0, "x{5,64} after byte 64");
+  endtask
+
+  // Reset the core alone, with the lanes and APB idle
+  task automatic reset_core();
+    for (int lane = 0; lane < LANES; lane++)
+      if (exits_taken[lane] != accepted[lane])
+        fail($sformatf("lane %0d: %0d bytes accepted, %0d exit vectors taken before a reset", lane,
+                       accepted[lane], exits_taken[lane]));
+    wait_off_edges();
+    rst_n = 0;
+    #(reset_length);
+    wait_off_edges();
+    rst_n = 1;
+    repeat (4) @(posedge pclk);
+    wait_edges(8);
+    note("core reset released");
+  endtask
+
+  // Run the checks of this revision, alone or after another run
+  task automatic revision_checks();
+    unbounded_units();
+  endtask
+
+  task automatic test_eco1();
+    power_up_resets();
+    revision_checks();
+    drain_descriptors("eco1");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Run control
 
   task automatic finish_run();
@@ -3099,7 +3255,15 @@
                    pclk_period, pclk_phase, loose ? ", loose" : ""));
 
     case (test_name)
-      "workload", "random", "switch", "review": run_case(test_name);
+      "workload", "random", "switch": run_case(test_name);
+      "review": begin
+        run_case(test_name);
+        if ($test$plusargs("eco")) begin
+          reset_core();
+          revision_checks();
+        end
+      end
+      "eco1": test_eco1();
       "table": test_table();
       "backpressure": test_backpressure();
       "regmap": test_regmap();
