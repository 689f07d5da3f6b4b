// Four-state reset testbenches

`timescale 1ns/1ps

// Tile alone, on clk
module four_state_tile #(
  parameter real RESET_NS     = 20.0,
  parameter int  CHECK_CYCLES = 64
);

  localparam real CLK_NS = 0.8;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        in_valid;
  logic [7:0]  in_byte;
  logic [31:0] in_entry;
  logic        sw_start;
  logic        sw_save;
  logic [4:0]  sw_save_slot;
  logic        sw_load;
  logic        sw_restore;
  logic [4:0]  sw_load_slot;
  wire         bubble_req;
  logic        cfg_req;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_done;
  wire  [31:0] cfg_rdata;
  wire         exit_valid;
  wire  [31:0] exit_vec;

  rxe_tile dut (.*);

  always #(CLK_NS / 2) clk = ~clk;

  // Control outputs, which the top acts on without a qualifier, and
  // scan_out, which leaves the tile in functional mode too
  localparam int CONTROLS = 4;
  localparam string CONTROL_NAME [CONTROLS] = '{"exit_valid", "bubble_req", "cfg_done", "scan_out"};
  function automatic logic [CONTROLS-1:0] unknown_controls();
    return {$isunknown(scan_out), $isunknown(cfg_done), $isunknown(bubble_req), $isunknown(exit_valid)};
  endfunction

  // Data outputs, qualified by a valid or done, are reported only
  localparam int DATA = 2;
  localparam string DATA_NAME [DATA] = '{"exit_vec", "cfg_rdata"};
  function automatic logic [DATA-1:0] unknown_data();
    return {$isunknown(cfg_rdata), $isunknown(exit_vec)};
  endfunction

  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int data_unknown [DATA];

  initial begin
    scan_en      = 1'b0;
    scan_in      = '0;
    in_valid     = 1'b0;
    in_byte      = '0;
    in_entry     = '0;
    sw_start     = 1'b0;
    sw_save      = 1'b0;
    sw_save_slot = '0;
    sw_load      = 1'b0;
    sw_restore   = 1'b0;
    sw_load_slot = '0;
    cfg_req      = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;

    // Hold reset from time zero, or leave it out
    if (RESET_NS > 0.0) begin
      rst_n = 1'b0;
      $display("four-state: rxe_tile, rst_n low for %0.1f ns on a %0.1f ns clk", RESET_NS, CLK_NS);
      #(RESET_NS);
    end else begin
      $display("four-state: rxe_tile, rst_n never asserted");
    end
    rst_n = 1'b1;
    $display("four-state: rst_n released at %0.1f ns, checking %0d cycles", $realtime, CHECK_CYCLES);

    // Sample every output between edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown_controls()[index]) begin
          if (unknown_cycles[index] == 0)
            first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
      end
      for (int index = 0; index < DATA; index++)
        data_unknown[index] += unknown_data()[index];
    end
    report();
    $finish;
  end

  function automatic string reset_text();
    if (RESET_NS > 0.0)
      return $sformatf("after a %0.1f ns reset", RESET_NS);
    return "with reset left out";
  endfunction

  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("four-state: %s unknown in %0d of %0d cycles, first %0d cycles after release",
                 CONTROL_NAME[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failed++;
      end else begin
        $display("four-state: %s known in every cycle", CONTROL_NAME[index]);
      end
    end
    for (int index = 0; index < DATA; index++)
      $display("four-state: %s (not checked) unknown in %0d of %0d cycles", DATA_NAME[index],
               data_unknown[index], CHECK_CYCLES);
    if (failed != 0)
      $error("four-state: FAIL, %0d of %0d control outputs unknown %s", failed, CONTROLS, reset_text());
    else
      $display("four-state: PASS, %0d control outputs known in %0d cycles %s", CONTROLS, CHECK_CYCLES,
               reset_text());
  endtask

endmodule

// Top, with both clocks running
module four_state_top #(
  parameter real RESET_NS     = 20.0,
  parameter int  CHECK_CYCLES = 400
);

  localparam real CLK_NS  = 0.8;
  localparam real PCLK_NS = 10.0;
  localparam int  LANES   = 4;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [LANES-1:0]       in_valid;
  wire  [LANES-1:0]       in_ready;
  logic [LANES-1:0][15:0] flow;
  logic [LANES-1:0][7:0]  byte_value;
  logic [LANES-1:0][31:0] entry;
  wire  [LANES-1:0]       exit_valid;
  logic [LANES-1:0]       exit_ready;
  wire  [LANES-1:0][31:0] exit_vector;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [15:0] apb_addr;
  logic [31:0] apb_wdata;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  rxe_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .nfa0_in_valid   (in_valid[0]),
    .nfa0_in_ready   (in_ready[0]),
    .nfa0_flow       (flow[0]),
    .nfa0_byte       (byte_value[0]),
    .nfa0_entry      (entry[0]),
    .nfa0_exit_valid (exit_valid[0]),
    .nfa0_exit_ready (exit_ready[0]),
    .nfa0_exit       (exit_vector[0]),
    .nfa1_in_valid   (in_valid[1]),
    .nfa1_in_ready   (in_ready[1]),
    .nfa1_flow       (flow[1]),
    .nfa1_byte       (byte_value[1]),
    .nfa1_entry      (entry[1]),
    .nfa1_exit_valid (exit_valid[1]),
    .nfa1_exit_ready (exit_ready[1]),
    .nfa1_exit       (exit_vector[1]),
    .nfa2_in_valid   (in_valid[2]),
    .nfa2_in_ready   (in_ready[2]),
    .nfa2_flow       (flow[2]),
    .nfa2_byte       (byte_value[2]),
    .nfa2_entry      (entry[2]),
    .nfa2_exit_valid (exit_valid[2]),
    .nfa2_exit_ready (exit_ready[2]),
    .nfa2_exit       (exit_vector[2]),
    .nfa3_in_valid   (in_valid[3]),
    .nfa3_in_ready   (in_ready[3]),
    .nfa3_flow       (flow[3]),
    .nfa3_byte       (byte_value[3]),
    .nfa3_entry      (entry[3]),
    .nfa3_exit_valid (exit_valid[3]),
    .nfa3_exit_ready (exit_ready[3]),
    .nfa3_exit       (exit_vector[3]),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The clocks are asynchronous, so pclk starts off the clk grid
  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #(PCLK_NS / 4);
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // Control outputs, which the NFA engine and the APB master act on, and
  // scan_out, which leaves the block in functional mode too
  localparam int CONTROLS = 2 * LANES + 3;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "nfa0_in_ready", "nfa1_in_ready", "nfa2_in_ready", "nfa3_in_ready",
    "nfa0_exit_valid", "nfa1_exit_valid", "nfa2_exit_valid", "nfa3_exit_valid",
    "apb_ready", "apb_slverr", "scan_out"
  };
  function automatic logic [CONTROLS-1:0] unknown_controls();
    logic [CONTROLS-1:0] unknown;
    for (int lane = 0; lane < LANES; lane++) begin
      unknown[lane]         = $isunknown(in_ready[lane]);
      unknown[LANES + lane] = $isunknown(exit_valid[lane]);
    end
    unknown[2 * LANES]     = $isunknown(apb_ready);
    unknown[2 * LANES + 1] = $isunknown(apb_slverr);
    unknown[2 * LANES + 2] = $isunknown(scan_out);
    return unknown;
  endfunction

  // Data outputs, qualified by a valid or ready, are reported only
  localparam int DATA = 2;
  localparam string DATA_NAME [DATA] = '{"nfa*_exit", "apb_rdata"};
  function automatic logic [DATA-1:0] unknown_data();
    return {$isunknown(apb_rdata), $isunknown(exit_vector)};
  endfunction

  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int data_unknown [DATA];

  initial begin
    in_valid   = '0;
    flow       = '0;
    byte_value = '0;
    entry      = '0;
    exit_ready = '1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    // Hold both resets together from time zero, or leave them out
    if (RESET_NS > 0.0) begin
      rst_n   = 1'b0;
      presetn = 1'b0;
      $display("four-state: rxe_top, rst_n and presetn low for %0.1f ns, clk %0.1f ns, pclk %0.1f ns",
               RESET_NS, CLK_NS, PCLK_NS);
      #(RESET_NS);
    end else begin
      $display("four-state: rxe_top, rst_n and presetn never asserted");
    end
    rst_n   = 1'b1;
    presetn = 1'b1;
    $display("four-state: resets released at %0.1f ns, checking %0d clk cycles", $realtime, CHECK_CYCLES);

    // Sample every output between clk edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown_controls()[index]) begin
          if (unknown_cycles[index] == 0)
            first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
      end
      for (int index = 0; index < DATA; index++)
        data_unknown[index] += unknown_data()[index];
      if (cycle % 100 == 99)
        $display("four-state: %0d of %0d cycles", cycle + 1, CHECK_CYCLES);
    end
    report();
    $finish;
  end

  function automatic string reset_text();
    if (RESET_NS > 0.0)
      return $sformatf("after a %0.1f ns reset", RESET_NS);
    return "with reset left out";
  endfunction

  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("four-state: %s unknown in %0d of %0d cycles, first %0d cycles after release",
                 CONTROL_NAME[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failed++;
      end else begin
        $display("four-state: %s known in every cycle", CONTROL_NAME[index]);
      end
    end
    for (int index = 0; index < DATA; index++)
      $display("four-state: %s (not checked) unknown in %0d of %0d cycles", DATA_NAME[index],
               data_unknown[index], CHECK_CYCLES);
    if (failed != 0)
      $error("four-state: FAIL, %0d of %0d control outputs unknown %s", failed, CONTROLS, reset_text());
    else
      $display("four-state: PASS, %0d control outputs known in %0d cycles %s", CONTROLS, CHECK_CYCLES,
               reset_text());
  endtask

endmodule
