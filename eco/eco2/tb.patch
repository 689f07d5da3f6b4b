--- a/tb/rxe_ref.sv
+++ b/tb/rxe_ref.sv
@@ -40,6 +40,11 @@
 
   int          lookup_count [3];
 
+  // overrun flag of each tile, and the edge of its last change
+  bit          overrun [LANES];
+  longint      overrun_change [LANES];
+  longint      edge_now = 0;
+
   function automatic void core_reset(input longint now);
     for (int lane = 0; lane < LANES; lane++) begin
       for (int u = 0; u < UNITS; u++) begin
@@ -54,6 +59,8 @@
       resident_slot[lane] = '0;
       run_bytes[lane] = 0;
       run_exit[lane] = 0;
+      overrun[lane] = 0;
+      overrun_change[lane] = now;
       for (int s = 0; s < SLOTS; s++) begin
         slot_free[lane][s] = 1;
         slot_set[lane][s] = '0;
@@ -132,6 +139,9 @@
         unit_hi[tile][u] = data[14:8];
         unit_chain[tile][u] = data[16] && (u % 4 != 3);
         unit_enable[tile][u] = data[24];
+      end else if (word == 10'h120 && data[9]) begin
+        overrun[tile] = 0;
+        overrun_change[tile] = edge_now;
       end
     end
   endfunction
@@ -154,7 +164,7 @@
     expect_read = 1;
     if (address[15:12] == 4'h0) begin
       case (address[11:2])
-        10'h000: value = {16'h5258, 8'(UNITS), 8'h03};
+        10'h000: value = {16'h5258, 8'(UNITS), 8'h04};
         10'h001: value = log_mask;
         10'h002, 10'h003, 10'h004, 10'h005, 10'h006: expect_read = 0;
         default: value = '0;
@@ -174,8 +184,13 @@
       end else if (word < 256 + UNITS)
         value = unit_word(tile, word - 256);
       else if (word == 10'h120) begin
-        value = UNITS;
-        mask = 32'hFFFF_FEFF;
+        value = UNITS | 32'(overrun[tile]) << 9;
+        mask = 32'hFFFF_FCFF;
+
+        // A set flag stays set until it is cleared, so check it once the
+        // byte that set it has surely reached the tile
+        if (overrun[tile] && edge_now > overrun_change[tile] + 16)
+          mask[9] = 1'b1;
       end
     end
   endfunction
@@ -230,6 +245,12 @@
         // an unbounded unit keeps bit 63 while it matches
         if (unit_hi[lane][u] == 7'h7F)
           vector[lane][u][63] = vector[lane][u][63] | old[u][63];
+
+        // an instance leaves a bounded unit that ends its chain
+        if (old[u][63] && !unit_chain[lane][u] && unit_hi[lane][u] != 7'h7F && !overrun[lane]) begin
+          overrun[lane] = 1;
+          overrun_change[lane] = edge_now;
+        end
       end else
         vector[lane][u] = '0;
     end
--- a/tb/rxe_top_tb.sv
+++ b/tb/rxe_top_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [15:0] DESC_HI_ADDR = 16'h0014;
   localparam logic [15:0] STATUS_ADDR = 16'h0018;
   localparam logic [15:0] CONTROL_ADDR = 16'h001C;
-  localparam logic [31:0] ID_VALUE = 32'h5258_2003;
+  localparam logic [31:0] ID_VALUE = 32'h5258_2004;
   localparam logic [31:0] LOG_ALL = 32'h0000_0F07;
   localparam logic [31:0] UNIT_FIELDS = 32'h0101_7F3F;
 
@@ -1244,7 +1244,8 @@
       expected[lane] = u_ref.resident_valid[lane];
     reg_expect(STATUS_ADDR, expected, '1, "STATUS of quiet lanes");
     for (int tile = 0; tile < LANES; tile++)
-      reg_expect(tile_status_address(tile), 32'h0000_0020, '1, "tile status of a quiet tile");
+      reg_expect(tile_status_address(tile), 32'h0000_0020 | 32'(u_ref.overrun[tile]) << 9, '1,
+                 "tile status of a quiet tile");
   endtask
 
   // ---------------------------------------------------------------------
@@ -3139,6 +3140,10 @@
   // Run the checks of this revision, alone or after another run
   task automatic revision_checks();
     unbounded_units();
+    overrun_flag();
+    overrun_each_tile();
+    overrun_every_unit();
+    overrun_in_chains();
   endtask
 
   task automatic test_eco1();
@@ -3148,6 +3153,273 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Overrun flag
+
+  localparam logic [15:0] OVERRUN_FLOW = 16'h0C01;
+
+  always @(posedge clk)
+    u_ref.edge_now = edge_index;
+
+  // Read a quiet tile's status word, and check the flag against both the
+  // value given and the bench's reference
+  task automatic expect_overrun(input int tile, input bit flag, input string what);
+    if (u_ref.overrun[tile] != flag)
+      fail($sformatf("bench reference: %s: tile %0d flag %0d, expected %0d", what, tile,
+                     u_ref.overrun[tile], flag));
+    reg_expect(tile_status_address(tile), 32'h0000_0020 | 32'(flag) << 9, '1, what);
+  endtask
+
+  task automatic clear_overrun(input int tile);
+    reg_write(tile_status_address(tile), 32'h0000_0200);
+  endtask
+
+  // Load unit 0 of tile 1 with an instance at bit 63, so that the next
+  // matching byte shifts it out
+  task automatic load_top_bit();
+    send_run(1, OVERRUN_FLOW, OTHER_BYTE, 32'h0, 1);
+    send_run(1, OVERRUN_FLOW, MATCH_BYTE, 32'h1, 64);
+    wait_quiet(12, "eco2");
+  endtask
+
+  // Check tile 1, which must be idle and hold no flow, after the checks of
+  // the unbounded units
+  task automatic overrun_flag();
+    logic [31:0] value;
+    longint      setup;
+    longint      finish;
+    longint      setting;
+    int          early;
+    int          late;
+
+    // x{2,64} on tile 0 and x{5,64} on tile 2 lost their instances
+    expect_overrun(0, 1, "tile 0 after the unbounded units");
+    expect_overrun(1, 0, "tile 1 after the unbounded units");
+    expect_overrun(2, 1, "tile 2 after the unbounded units");
+    expect_overrun(3, 0, "tile 3 after the unbounded units");
+    clear_overrun(0);
+    clear_overrun(2);
+
+    // unit 0 x{1,64}, unit 3 x{1,64} with its chain bit written, units 4
+    // and 5 x{1,128}, unit 8 x{1,}, and byte 0x62 outside every class
+    reg_write(class_address(1, MATCH_BYTE), 32'hFFFF_FFFF);
+    reg_write(class_address(1, OTHER_BYTE), 32'h0);
+    unit_window(1, 0, 0, 63, 0);
+    unit_window(1, 3, 0, 63, 1);
+    unit_window(1, 4, 0, 63, 1);
+    unit_window(1, 5, 0, 63, 0);
+    unit_window(1, 8, 0, 127, 0);
+
+    note("lower unit of a chain and an unbounded unit");
+    send_run(1, OVERRUN_FLOW, MATCH_BYTE, 32'h0000_0110, 128);
+    wait_quiet(12, "eco2");
+    expect_overrun(1, 0, "x{1,128} and x{1,} after 128 bytes");
+
+    note("last unit of a chain");
+    send_run(1, OVERRUN_FLOW, MATCH_BYTE, 32'h0, 1);
+    wait_quiet(12, "eco2");
+    expect_overrun(1, 1, "x{1,128} after 129 bytes");
+    expect_overrun(1, 1, "a second read");
+    for (int tile = 0; tile < LANES; tile++)
+      if (tile != 1)
+        expect_overrun(tile, 0, "flag of another tile");
+
+    note("writes to the tile status word");
+    reg_write(tile_status_address(1), 32'hFFFF_FDFF);
+    expect_overrun(1, 1, "after a write with bit 9 clear");
+    clear_overrun(1);
+    expect_overrun(1, 0, "after a write with bit 9 set");
+
+    note("a byte outside the class clears bit 63");
+    load_top_bit();
+    expect_overrun(1, 0, "x{1,64} after 64 bytes");
+    send_run(1, OVERRUN_FLOW, OTHER_BYTE, 32'h0, 1);
+    wait_quiet(12, "eco2");
+    expect_overrun(1, 0, "x{1,64} cleared with bit 63 set");
+
+    note("unit 3 ends its group");
+    send_run(1, OVERRUN_FLOW, MATCH_BYTE, 32'h8, 65);
+    wait_quiet(12, "eco2");
+    expect_overrun(1, 1, "unit 3 after 65 bytes");
+    clear_overrun(1);
+
+    // A read returns the flag as it was before the edge at which the tile
+    // takes the status word. At the ports that edge lies somewhere inside
+    // the transfer, so only a read that ends before the setting edge, or
+    // starts after it, has a known outcome.
+    note("reads around the byte that sets the flag");
+    early = 0;
+    late = 0;
+    for (int trial = 0; trial < 10; trial++) begin
+      load_top_bit();
+      expect_overrun(1, 0, "before the setting byte");
+      fork
+        begin
+          reg_read(tile_status_address(1), value);
+          setup = apb_setup_edge;
+          finish = edge_index;
+        end
+        begin
+          wait (apb_busy);
+          wait_edges(2 + 9 * trial);
+          send_run(1, OVERRUN_FLOW, MATCH_BYTE, 32'h0, 1);
+        end
+      join
+      wait_quiet(12, "eco2");
+      setting = last_accept[1] + 5;
+      note($sformatf("read from edge %0d to %0d gave flag %0d, set at edge %0d", setup, finish,
+                     value[9], setting));
+      if (finish <= setting && value[9] !== 1'b0)
+        fail($sformatf("a read that ended at edge %0d saw the flag that edge %0d sets", finish,
+                       setting));
+      else if (setup >= setting && value[9] !== 1'b1)
+        fail($sformatf("a read that started at edge %0d missed the flag that edge %0d set", setup,
+                       setting));
+      else if (setup < setting && finish > setting) begin
+        if (value[9])
+          late++;
+        else
+          early++;
+      end
+      expect_overrun(1, 1, "after the setting byte");
+      clear_overrun(1);
+    end
+    note($sformatf("reads across the setting edge: %0d before, %0d after", early, late));
+    if (early + late == 0)
+      fail("bench: no read met the setting edge");
+
+    note("a clearing write among overruns");
+    load_top_bit();
+    fork
+      send_run(1, OVERRUN_FLOW, MATCH_BYTE, 32'h1, 300, 300);
+      begin
+        wait_edges(100);
+        clear_overrun(1);
+        finish = edge_index;
+      end
+    join
+    wait_quiet(12, "eco2");
+    if (last_accept[1] < finish + 20)
+      fail("bench: the overruns stopped before the clearing write ended");
+    expect_overrun(1, 1, "after a clear among overruns");
+
+    note("APB reset");
+    wait_off_edges();
+    presetn = 0;
+    #(reset_length);
+    wait_off_edges();
+    presetn = 1;
+    repeat (4) @(posedge pclk);
+    expect_overrun(1, 1, "after an APB reset");
+
+    note("core reset");
+    reset_core();
+    expect_overrun(1, 0, "after a core reset");
+  endtask
+
+  localparam logic [15:0] UNIT_FLOW = 16'h0D00;
+
+  // Offer the same bytes to every lane at once, each lane in a flow of its own
+  task automatic send_every_lane(input logic [31:0] entry, input int count);
+    fork
+      send_run(0, UNIT_FLOW | 16'd0, MATCH_BYTE, entry, count);
+      send_run(1, UNIT_FLOW | 16'd1, MATCH_BYTE, entry, count);
+      send_run(2, UNIT_FLOW | 16'd2, MATCH_BYTE, entry, count);
+      send_run(3, UNIT_FLOW | 16'd3, MATCH_BYTE, entry, count);
+    join
+  endtask
+
+  task automatic expect_every_overrun(input bit flag, input string what);
+    for (int tile = 0; tile < LANES; tile++)
+      expect_overrun(tile, flag, what);
+  endtask
+
+  // Check every tile, which must be idle and hold no flow. Every unit of
+  // every tile becomes a bounded x{1,64}, which the checks after this one
+  // keep. Each tile in turn loses one instance while the flags of the tiles
+  // before it stay set, and the flags are then cleared one at a time.
+  task automatic overrun_each_tile();
+    int unit;
+
+    note("an overrun in each tile on its own");
+    for (int tile = 0; tile < LANES; tile++) begin
+      reg_write(class_address(tile, MATCH_BYTE), 32'hFFFF_FFFF);
+      for (int u = 0; u < 32; u++)
+        unit_window(tile, u, 0, 63, 0);
+    end
+
+    for (int tile = 0; tile < LANES; tile++) begin
+      unit = 9 * tile;
+      send_run(tile, UNIT_FLOW | 16'(tile), MATCH_BYTE, 32'h1 << unit, 64);
+      wait_quiet(12, "eco2");
+      for (int other = 0; other < LANES; other++)
+        expect_overrun(other, other < tile, $sformatf("tile %0d unit %0d at bit 63", tile, unit));
+
+      send_run(tile, UNIT_FLOW | 16'(tile), MATCH_BYTE, 32'h0, 1);
+      wait_quiet(12, "eco2");
+      for (int other = 0; other < LANES; other++)
+        expect_overrun(other, other <= tile, $sformatf("instance leaving tile %0d", tile));
+    end
+
+    for (int tile = 0; tile < LANES; tile++) begin
+      clear_overrun(tile);
+      for (int other = 0; other < LANES; other++)
+        expect_overrun(other, other > tile, $sformatf("flag of tile %0d cleared", tile));
+    end
+  endtask
+
+  // Give every unit its instance one byte after the unit below it, so that
+  // the instances leave the units of each tile one at a time
+  task automatic overrun_every_unit();
+    note("an overrun from each unit of every tile");
+    for (int u = 0; u < 32; u++)
+      send_every_lane(32'h1 << u, 1);
+    send_every_lane(32'h0, 32);
+    wait_quiet(12, "eco2");
+    expect_every_overrun(0, "instances at bits 32 to 63");
+
+    // Read the cleared flags only once at the end, to keep the run short
+    for (int u = 0; u < 32; u++) begin
+      send_every_lane(32'h0, 1);
+      wait_quiet(12, "eco2");
+      for (int tile = 0; tile < LANES; tile++) begin
+        expect_overrun(tile, 1, $sformatf("instance leaving unit %0d", u));
+        clear_overrun(tile);
+      end
+    end
+    expect_every_overrun(0, "cleared after the last units");
+  endtask
+
+  // Chain each group of every tile into one x{1,256}. Each instance passes
+  // bit 63 of the three lower units before it leaves the top unit, and only
+  // then may the flag rise.
+  task automatic overrun_in_chains();
+    note("instances moving up the chains of every tile");
+    for (int tile = 0; tile < LANES; tile++)
+      for (int u = 0; u < 32; u++)
+        if (u % 4 != 3)
+          unit_window(tile, u, 0, 63, 1);
+
+    send_every_lane(32'h1111_1111, 256);
+    wait_quiet(12, "eco2");
+    expect_every_overrun(0, "instances at bit 63 of the top units");
+
+    send_every_lane(32'h0, 1);
+    wait_quiet(12, "eco2");
+    expect_every_overrun(1, "instances leaving the top units");
+    for (int tile = 0; tile < LANES; tile++)
+      clear_overrun(tile);
+    expect_every_overrun(0, "cleared after the chains");
+  endtask
+
+  task automatic test_eco2();
+    power_up_resets();
+    for (int tile = 0; tile < LANES; tile++)
+      expect_overrun(tile, 0, "overrun flag after reset");
+    revision_checks();
+    drain_descriptors("eco2");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Run control
 
   task automatic finish_run();
@@ -3264,6 +3536,7 @@
         end
       end
       "eco1": test_eco1();
+      "eco2": test_eco2();
       "table": test_table();
       "backpressure": test_backpressure();
       "regmap": test_regmap();
