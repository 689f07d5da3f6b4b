// Reset skew across held request fields
`timescale 1ns/1ps

module rxe_reset_skew_tb;

  localparam real CLK_NS  = 0.8;
  localparam real PCLK_NS = 9.97;
  localparam real DRIVE   = 0.001;
  localparam int  REPORTED = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_NS * 0.37);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Ports that only some revisions have, connected by name
  logic scan_en = 1'b0;
  logic overrun = 1'b0;

  int failures = 0;
  int points = 0;
  int done_points = 0;
  int empty_points = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORTED)
      $display("reset-skew: %s", message);
    else if (failures == REPORTED + 1)
      $display("reset-skew: later failures are counted, not printed");
  endfunction

  function automatic string operation(input logic write);
    if (write === 1'b1)
      return "write";
    return "read";
  endfunction

  // Take the bits of mask from the instance whose fields are used, the
  // others from the instance whose request is used
  function automatic logic [31:0] pick(input logic [31:0] fields, input logic [31:0] state,
                                       input logic [31:0] mask);
    pick = (fields & mask) | (state & ~mask);
  endfunction

  // ---------------------------------------------------------------------
  // Case A: presetn across the APB slave, with the core side running

  logic        preset_early_n = 1'b0;
  logic        preset_late_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [15:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

  // fields_first: the fields come from the instance that the reset reaches
  // first, the request from the other, else the other way round
  bit          fields_first = 1'b1;
  logic        mask_write = 1'b0;
  logic [13:0] mask_address = '0;
  logic [31:0] mask_data = '0;

  wire         early_request;
  wire         early_write;
  wire  [13:0] early_address;
  wire  [31:0] early_data;
  wire         early_ready;
  wire         late_request;
  wire         late_write;
  wire  [13:0] late_address;
  wire  [31:0] late_data;
  wire         late_ready;
  wire  [31:0] early_rdata;
  wire  [31:0] late_rdata;
  wire         early_slverr;
  wire         late_slverr;
  wire         acknowledge;
  wire  [31:0] response_data;

  rxe_apb_slave u_apb_early (
    .pclk            (pclk),
    .preset_n        (preset_early_n),
    .core_active     (1'b1),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (early_rdata),
    .apb_ready       (early_ready),
    .apb_slverr      (early_slverr),
    .request         (early_request),
    .request_write   (early_write),
    .request_address (early_address),
    .request_data    (early_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  rxe_apb_slave u_apb_late (
    .pclk            (pclk),
    .preset_n        (preset_late_n),
    .core_active     (1'b1),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (late_rdata),
    .apb_ready       (late_ready),
    .apb_slverr      (late_slverr),
    .request         (late_request),
    .request_write   (late_write),
    .request_address (late_address),
    .request_data    (late_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  wire        core_request = fields_first ? late_request : early_request;
  wire        state_ready = fields_first ? late_ready : early_ready;
  wire        core_write = 1'(pick(32'(fields_first ? early_write : late_write),
                                     32'(fields_first ? late_write : early_write), 32'(mask_write)));
  wire [13:0] core_address = 14'(pick(32'(fields_first ? early_address : late_address),
                                      32'(fields_first ? late_address : early_address),
                                      32'(mask_address)));
  wire [31:0] core_data = pick(fields_first ? early_data : late_data,
                               fields_first ? late_data : early_data, mask_data);

  wire  [2:0]       log_kinds;
  wire  [3:0]       log_lanes;
  wire              pop_start;
  wire              drop_clear;
  wire              probe_start;
  wire              probe_way;
  wire  [7:0]       probe_set;
  wire              flush_start;
  wire  [3:0]       tile_req;
  wire              tile_write;
  wire  [9:0]       tile_addr;
  wire  [31:0]      tile_wdata;
  logic             pop_done = 1'b0;
  logic             probe_done = 1'b0;
  logic             flush_done = 1'b0;
  logic [3:0]       tile_done = '0;
  logic [3:0][31:0] tile_rdata = '0;

  rxe_cfg_router u_router (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (core_request),
    .request_write   (core_write),
    .request_address (core_address),
    .request_data    (core_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .log_kinds       (log_kinds),
    .log_lanes       (log_lanes),
    .resident_valid  (4'h0),
    .in_switch       (4'h0),
    .pop_start       (pop_start),
    .pop_done        (pop_done),
    .pop_data        (32'h0BAD_0001),
    .desc_hi         (32'h0),
    .desc_count      (8'd3),
    .drop_count      (32'd5),
    .drop_clear      (drop_clear),
    .probe_start     (probe_start),
    .probe_way       (probe_way),
    .probe_set       (probe_set),
    .probe_done      (probe_done),
    .probe_data      (32'h0BAD_0002),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .tile_req        (tile_req),
    .tile_write      (tile_write),
    .tile_addr       (tile_addr),
    .tile_wdata      (tile_wdata),
    .tile_done       (tile_done),
    .tile_rdata      (tile_rdata)
  );

  // Answer the core's units one cycle after they start
  always @(posedge clk) begin
    pop_done <= pop_start;
    probe_done <= probe_start;
    flush_done <= flush_start;
    tile_done <= tile_req;
  end

  // What the core does, seen in the middle of each clk cycle
  int          launches = 0;
  int          tile_accesses = 0;
  int          stray = 0;
  logic [13:0] expected_address;
  logic [31:0] expected_data;
  string       where;

  always @(negedge clk) begin
    if (core_rst_n === 1'b1) begin
      if (u_router.launch_q !== 1'b0) begin
        launches++;
        if (launches > 1)
          fail($sformatf("%s: the core performed an access a second time", where));
        if (u_router.command_write_q !== 1'b1 || u_router.command_address_q !== expected_address ||
            u_router.command_data_q !== expected_data) begin
          stray++;
          fail($sformatf("%s: the core performed a %s of %h at word address %h, the request was a write of %h at %h",
                         where, operation(u_router.command_write_q),
                         u_router.command_data_q, u_router.command_address_q, expected_data,
                         expected_address));
        end
      end
      if (flush_start !== 1'b0)
        fail($sformatf("%s: the core started a flush", where));
      if (drop_clear !== 1'b0)
        fail($sformatf("%s: the core cleared DROP_COUNT", where));
      if (pop_start !== 1'b0)
        fail($sformatf("%s: the core popped a descriptor", where));
      if (probe_start !== 1'b0)
        fail($sformatf("%s: the core read a directory entry", where));
      if (tile_req !== 4'h0) begin
        tile_accesses++;
        if (tile_req !== 4'h8 || tile_write !== 1'b1 || tile_addr !== expected_address[9:0] ||
            tile_wdata !== expected_data)
          fail($sformatf("%s: tile request %b, %s of %h at word %h", where, tile_req,
                         operation(tile_write), tile_wdata, tile_addr));
      end
      if (log_kinds !== 3'h0 || log_lanes !== 4'h0)
        fail($sformatf("%s: LOG_MASK changed to kinds %b, lanes %b", where, log_kinds, log_lanes));
    end
  end

  task automatic pclk_edges(input int count);
    repeat (count) @(posedge pclk);
    #(DRIVE);
  endtask

  // One write of tile 3's class word, with presetn reaching the early
  // instance at pclk edge skew of the transfer and the late one an edge later.
  // Edge 0 samples the setup phase.
  task automatic point_a(input logic [7:0] word, input logic [31:0] data, input int skew);
    bit ready_next;
    int edge_number;

    // both sides from reset
    core_rst_n = 1'b0;
    preset_early_n = 1'b0;
    preset_late_n = 1'b0;
    pclk_edges(3);
    #(PCLK_NS / 2.0);
    preset_early_n = 1'b1;
    preset_late_n = 1'b1;
    core_rst_n = 1'b1;
    expected_address = 14'h1C00 + 14'(word);
    expected_data = data;
    launches = 0;
    tile_accesses = 0;
    stray = 0;
    pclk_edges(3);

    fork
      // master, reset with the early instance
      begin
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b1;
        apb_addr = 16'h7000 + 16'(word) * 16'd4;
        apb_wdata = data;
        ready_next = 1'b0;
        edge_number = 0;
        while (1) begin
          pclk_edges(1);
          if (preset_early_n !== 1'b1 || ready_next)
            break;
          apb_enable = 1'b1;
          ready_next = (state_ready === 1'b1);
          edge_number++;
          if (edge_number > 40) begin
            fail($sformatf("%s: no apb_ready in 40 pclk cycles", where));
            break;
          end
        end
        apb_sel = 1'b0;
        apb_enable = 1'b0;
      end

      // presetn falls 3 ns before edge skew, and reaches the late flops at the next edge
      begin
        #(PCLK_NS * (skew + 1) - DRIVE - 3.0);
        preset_early_n = 1'b0;
        #6.0;
        preset_late_n = 1'b0;
        pclk_edges(3);
        #(PCLK_NS / 2.0);
        preset_early_n = 1'b1;
        preset_late_n = 1'b1;
      end
    join

    // let the core finish whatever it started
    pclk_edges(6);
    if (launches == 1 && stray == 0) begin
      done_points++;
      if (tile_accesses != 1)
        fail($sformatf("%s: %0d tile accesses for one write", where, tile_accesses));
    end else
      empty_points++;
    points++;
  endtask

  task automatic case_a();
    logic [7:0]  words [5] = '{8'd3, 8'd7, 8'd4, 8'd0, 8'd200};
    logic [13:0] address_masks [5] = '{14'h3FFF, 14'h1C00, 14'h1C00, 14'h0C00, 14'h0000};
    logic        write_masks [5] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    logic [31:0] data_masks [5] = '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'h0000_FFFF};
    string       mask_names [5] = '{"every field bit", "address bits 12:10",
                                    "address bits 12:10 and the write flag",
                                    "address bits 11:10", "data bits 15:0"};
    logic [31:0] data;
    string       side;
    int          previous;
    int          first_done;
    int          first_empty;
    first_done = done_points;
    first_empty = empty_points;
    for (int order = 0; order < 2; order++)
      for (int mask = 0; mask < 5; mask++) begin
        fields_first = (order == 0);
        side = "after";
        if (fields_first)
          side = "before";
        mask_write = write_masks[mask];
        mask_address = address_masks[mask];
        mask_data = data_masks[mask];
        previous = failures;
        for (int w = 0; w < 5; w++)
          for (int skew = 0; skew <= 5; skew++) begin
            data = $urandom | 32'h1;
            where = $sformatf("case A, %s %s the request, word %0d, presetn at edge %0d",
                              mask_names[mask], side, words[w], skew);
            point_a(words[w], data, skew);
          end
        $display("reset-skew: case A, reset reaching %s an edge %s the request: %0d failures",
                 mask_names[mask], side, failures - previous);
      end
    $display("reset-skew: case A, %0d writes performed once, %0d not performed",
             done_points - first_done, empty_points - first_empty);
    if (done_points == first_done || empty_points == first_empty)
      fail("bench: case A did not reach both outcomes");
  endtask

  // ---------------------------------------------------------------------
  // Case B: rst_n across the tile's configuration port and class table

  logic        rst_early_n = 1'b0;
  logic        rst_late_n = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  bit          bytes_on = 1'b0;
  logic        e0_valid = 1'b0;
  logic [7:0]  e0_byte = '0;
  logic [31:0] e0_entry = '0;
  logic [7:0]  mask_table_address = '0;
  logic [31:0] mask_table_data = '0;

  wire  [31:0] field_done_data;
  wire  [31:0] state_done_data;
  wire         field_done;
  wire         state_done;
  wire         field_table_request;
  wire         state_table_request;
  wire         field_table_write;
  wire         state_table_write;
  wire  [7:0]  field_table_address;
  wire  [7:0]  state_table_address;
  wire  [31:0] field_write_data;
  wire  [31:0] state_write_data;
  wire         field_unit_write;
  wire         state_unit_write;
  wire  [4:0]  field_unit_index;
  wire  [4:0]  state_unit_index;
  wire         table_accessed;
  wire  [31:0] table_read_data;
  wire         bubble_req;
  wire         class_valid;
  wire  [31:0] class_word;
  wire  [31:0] class_entry;

  // The field instance gives the table its address and data, the state
  // instance its request and write flag, and the table shares its reset
  wire field_rst_n = fields_first ? rst_early_n : rst_late_n;
  wire state_rst_n = fields_first ? rst_late_n : rst_early_n;

  rxe_tile_cfg u_cfg_field (
    .clk             (clk),
    .rst_n           (field_rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (field_done),
    .cfg_rdata       (field_done_data),
    .low_bound       ('0),
    .high_bound      ('0),
    .chain           ('0),
    .enable          ('0),
    .switch_running  (1'b0),
    .unit_write      (field_unit_write),
    .unit_index      (field_unit_index),
    .write_data      (field_write_data),
    .table_request   (field_table_request),
    .table_write     (field_table_write),
    .table_address   (field_table_address),
    .table_accessed  (table_accessed),
    .table_read_data (table_read_data),
    .*
  );

  rxe_tile_cfg u_cfg_state (
    .clk             (clk),
    .rst_n           (state_rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (state_done),
    .cfg_rdata       (state_done_data),
    .low_bound       ('0),
    .high_bound      ('0),
    .chain           ('0),
    .enable          ('0),
    .switch_running  (1'b0),
    .unit_write      (state_unit_write),
    .unit_index      (state_unit_index),
    .write_data      (state_write_data),
    .table_request   (state_table_request),
    .table_write     (state_table_write),
    .table_address   (state_table_address),
    .table_accessed  (table_accessed),
    .table_read_data (table_read_data),
    .*
  );

  rxe_class_table u_table (
    .clk              (clk),
    .rst_n            (state_rst_n),
    .in_valid         (e0_valid),
    .in_byte          (e0_byte),
    .in_entry         (e0_entry),
    .table_request    (state_table_request),
    .table_write      (state_table_write),
    .table_address    (8'(pick(32'(field_table_address), 32'(state_table_address),
                                 32'(mask_table_address)))),
    .table_write_data (pick(field_write_data, state_write_data, mask_table_data)),
    .bubble_req       (bubble_req),
    .table_accessed   (table_accessed),
    .table_read_data  (table_read_data),
    .class_valid      (class_valid),
    .class_word       (class_word),
    .class_entry      (class_entry),
    .*
  );

  // Lane register in front of the table, which takes no byte once rst_n is low
  always @(posedge clk) begin
    e0_valid <= bytes_on && rst_pin_n;
    e0_byte <= 8'($urandom);
    e0_entry <= $urandom;
  end

  logic [31:0] contents [256];
  int          done_seen = 0;

  always @(negedge clk)
    if (state_done === 1'b1)
      done_seen++;

  task automatic clk_edges(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  // One write of class word word, with rst_n reaching the early flops at clk
  // edge skew and the late ones an edge later. Edge 0 takes the request into
  // the port, and the lane's bytes keep the table stage busy until edge
  // hold + 1.
  task automatic point_b(input logic [7:0] word, input logic [31:0] data, input int hold,
                         input int skew);
    logic [31:0] now;
    int          changed;

    // both flop groups from reset, the lane running
    rst_pin_n = 1'b0;
    rst_early_n = 1'b0;
    rst_late_n = 1'b0;
    clk_edges(3);
    rst_pin_n = 1'b1;
    rst_early_n = 1'b1;
    rst_late_n = 1'b1;
    bytes_on = 1'b1;
    done_seen = 0;
    clk_edges(4);

    fork
      begin
        cfg_req = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = {2'b00, word};
        cfg_wdata = data;
        clk_edges(1);
        cfg_req = 1'b0;
        clk_edges(hold);
        bytes_on = 1'b0;
      end
      begin
        #(CLK_NS * (skew + 1) - DRIVE - 0.2);
        rst_pin_n = 1'b0;
        rst_early_n = 1'b0;
        #0.4;
        rst_late_n = 1'b0;
        clk_edges(6);
        rst_pin_n = 1'b1;
        rst_early_n = 1'b1;
        rst_late_n = 1'b1;
      end
    join
    bytes_on = 1'b0;
    clk_edges(4);

    // Every other word keeps its contents. A changed word is put back, so
    // that the next point can change it again.
    changed = 0;
    for (int k = 0; k < 256; k++) begin
      now = u_table.u_class_ram.u_macro.mem[k];
      if (k != word && now !== contents[k]) begin
        changed++;
        if (changed == 1)
          fail($sformatf("%s: class word %h holds %h, it held %h", where, k, now, contents[k]));
        u_table.u_class_ram.u_macro.mem[k] = contents[k];
      end
    end
    now = u_table.u_class_ram.u_macro.mem[word];
    if (now === data)
      done_points++;
    else begin
      empty_points++;
      if (done_seen > 0)
        fail($sformatf("%s: the write completed and word %h holds %h, not %h", where, word, now,
                       data));
    end
    contents[word] = now;
    points++;
  endtask

  task automatic case_b();
    logic [7:0]  words [4] = '{8'h01, 8'h5B, 8'hA5, 8'hFF};
    logic [7:0]  address_masks [4] = '{8'hFF, 8'hF0, 8'h01, 8'h00};
    logic [31:0] data_masks [4] = '{32'hFFFF_FFFF, 32'hFFFF_0000, 32'h0, 32'hFFFF_FFFF};
    string       mask_names [4] = '{"every field bit", "address bits 7:4 and data bits 31:16",
                                    "address bit 0", "the data bits"};
    logic [31:0] data;
    string       side;
    int          previous;
    int          first_done;
    int          first_empty;

    // load the class table
    for (int k = 0; k < 256; k++) begin
      contents[k] = $urandom;
      u_table.u_class_ram.u_macro.mem[k] = contents[k];
    end

    first_done = done_points;
    first_empty = empty_points;
    for (int order = 0; order < 2; order++)
      for (int mask = 0; mask < 4; mask++) begin
        fields_first = (order == 0);
        side = "after";
        if (fields_first)
          side = "before";
        mask_table_address = address_masks[mask];
        mask_table_data = data_masks[mask];
        previous = failures;
        for (int w = 0; w < 4; w++)
          for (int hold = 0; hold < 3; hold++)
            for (int skew = 0; skew <= hold + 4; skew++) begin
              data = $urandom;
              where = $sformatf("case B, %s %s the pending bit, word %h, bytes to edge %0d, rst_n at edge %0d",
                                mask_names[mask], side, words[w], hold + 1, skew);
              point_b(words[w], data, hold, skew);
            end
        $display("reset-skew: case B, reset reaching %s an edge %s the pending bit: %0d failures",
                 mask_names[mask], side, failures - previous);
      end
    $display("reset-skew: case B, %0d writes landed, %0d did not", done_points - first_done,
             empty_points - first_empty);
    if (done_points == first_done || empty_points == first_empty)
      fail("bench: case B did not reach both outcomes");
  endtask

  initial begin
    $display("reset-skew: clk %0.2f ns, pclk %0.2f ns, flops of each group take the reset one edge apart",
             CLK_NS, PCLK_NS);
    void'($urandom(7));
    case_a();
    case_b();
    if (failures == 0)
      $display("reset-skew: PASS, %0d points, every access performed once or not at all, no other word written",
               points);
    else
      $display("reset-skew: FAIL, %0d failures in %0d points", failures, points);
    $finish;
  end

endmodule
