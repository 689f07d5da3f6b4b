// Lane ingress

module rxe_lane_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] flow,
  input  logic [7:0]  byte_value,
  input  logic [31:0] entry,
  output logic        switch_want,
  input  logic        switch_start,
  input  logic        bubble_req,
  input  logic        egress_stall,
  input  logic        flush_hold,
  input  logic        flush_clear,
  input  logic [4:0]  resident_slot,
  output logic        tile_valid,
  output logic [7:0]  tile_byte,
  output logic [31:0] tile_entry,
  output logic        sw_start,
  output logic        sw_save,
  output logic        sw_load,
  output logic        log_copy,
  output logic        log_build,
  output logic [15:0] resident_tag,
  output logic        resident_valid,
  output logic        in_switch,
  output logic [15:0] run_old_tag,
  output logic        run_old_valid,
  output logic [4:0]  run_old_slot,
  output logic [15:0] run_bytes
);

  logic [15:0] accept_tag_q;
  logic        lane_en_q;
  logic        resident_valid_q;
  logic [8:0]  switch_stage_q;
  logic [15:0] run_count_q;
  logic        accepted;
  logic        tag_differs;
  logic        switch_spaced;
  logic        lane_enable_next;

  // Keep the ready path to the tag equality, the enable and the raw reset
  assign in_ready = (flow == accept_tag_q) & lane_en_q & port_rst_n;

  assign accepted = in_valid & in_ready;

  // Ask for a switch on a new tag, five cycles after the last one at the earliest
  assign tag_differs   = ~resident_valid_q | (flow != accept_tag_q);
  assign switch_spaced = ~|switch_stage_q[3:0];
  assign switch_want   = in_valid & tag_differs & switch_spaced & rst_n;

  // Resident tag
  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear) begin
      accept_tag_q     <= '0;
      resident_valid_q <= 1'b0;
    end else if (switch_start) begin
      accept_tag_q     <= flow;
      resident_valid_q <= 1'b1;
    end
  end

  // Lane enable
  // Low in the three cycles after a switch starts, after a bubble request,
  // while the egress queue holds vectors and during a flush.
  assign lane_enable_next = resident_valid_q & ~switch_start & ~switch_stage_q[0] &
                            ~switch_stage_q[1] & ~bubble_req & ~egress_stall & ~flush_hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_en_q <= 1'b0;
    else
      lane_en_q <= lane_enable_next;
  end

  // Switch sequence, bit k high in cycle n+1+k
  always_ff @(posedge clk) begin
    if (!rst_n)
      switch_stage_q <= '0;
    else
      switch_stage_q <= {switch_stage_q[7:0], switch_start};
  end

  assign sw_start  = switch_stage_q[0];
  assign sw_save   = run_old_valid;
  assign log_copy  = switch_stage_q[4];
  assign sw_load   = switch_stage_q[5];
  assign log_build = switch_stage_q[5];
  assign in_switch = |switch_stage_q;

  // E0 register, its data taken in every cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_valid <= 1'b0;
    else
      tile_valid <= accepted;
  end

  always_ff @(posedge clk) begin
    tile_byte  <= byte_value;
    tile_entry <= entry;
  end

  // Count the run's bytes from the E0 register, saturating
  // No byte is accepted from n+1 to n+4, so the count restarts at n+2 and
  // the byte accepted at n is already in it.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear)
      run_count_q <= '0;
    else if (switch_stage_q[0])
      run_count_q <= '0;
    else if (tile_valid && run_count_q != 16'hFFFF)
      run_count_q <= run_count_q + 16'd1;
  end

  // Follow the resident flow, and hold it through n+5 once a switch starts
  // The old flow is then read at n+1 to n+5, and the tag is 0 when there
  // was none, as the accept register resets to 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_old_tag   <= '0;
      run_old_valid <= 1'b0;
    end else if (!(|switch_stage_q[3:0])) begin
      run_old_tag   <= accept_tag_q;
      run_old_valid <= resident_valid_q;
    end
  end

  // Latch the old run's length and slot at n+2
  // The dispatcher holds the leaving flow's slot in cycle n+1, also when
  // the previous switch was decided at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_bytes    <= '0;
      run_old_slot <= '0;
    end else if (switch_stage_q[0]) begin
      run_bytes    <= run_count_q;
      run_old_slot <= run_old_valid ? resident_slot : 5'd0;
    end
  end

  assign resident_tag   = accept_tag_q;
  assign resident_valid = resident_valid_q;

endmodule
