// Descriptor queue

module rxe_desc_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       log_kinds,
  input  logic [3:0]       log_lanes,
  input  logic [3:0]       log_copy,
  input  logic [3:0]       log_build,
  input  logic [3:0][15:0] new_tag,
  input  logic [3:0][15:0] old_tag,
  input  logic [3:0]       old_valid,
  input  logic [3:0][4:0]  old_slot,
  input  logic [3:0][15:0] run_bytes,
  input  logic [3:0][1:0]  kind,
  input  logic [3:0][4:0]  new_slot,
  input  logic [3:0]       exit_valid,
  input  logic [3:0][31:0] exit_vector,
  input  logic             pop_start,
  output logic             pop_done,
  output logic [31:0]      pop_data,
  output logic [31:0]      desc_hi,
  output logic [7:0]       desc_count,
  output logic [31:0]      drop_count,
  input  logic             drop_clear
);

  localparam int LANES = 4;
  localparam int DEPTH = 128;

  logic [LANES-1:0][63:0] desc_q;
  logic [LANES-1:0]       desc_valid_q;
  logic [LANES-1:0]       fired_q;
  logic [LANES-1:0]       exit_seen;
  logic [LANES-1:0]       selected;
  logic [LANES-1:0]       chosen;
  logic [1:0]             chosen_lane;
  logic                   write_cycle;
  logic                   queue_full;
  logic                   write;
  logic [6:0]             head_q;
  logic [6:0]             tail_q;
  logic [7:0]             count_q;
  logic                   pop_pending_q;
  logic                   pop_grant;
  logic                   pop_read;
  logic                   pop_read_q;
  logic                   pop_empty_q;
  logic [63:0]            read_word;

  // Log only the kinds and lanes that the mask selects
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      exit_seen[lane] = exit_valid[lane] & (|exit_vector[lane]);
      case (kind[lane])
        2'd0:    selected[lane] = log_kinds[0] & log_lanes[lane];
        2'd1:    selected[lane] = log_kinds[1] & log_lanes[lane];
        2'd2:    selected[lane] = log_kinds[2] & log_lanes[lane];
        default: selected[lane] = 1'b0;
      endcase
    end
  end

  // Write one descriptor a cycle, lowest lane first
  always_comb begin
    chosen_lane = 2'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (desc_valid_q[lane])
        chosen_lane = 2'(lane);
    end
    for (int lane = 0; lane < LANES; lane++)
      chosen[lane] = desc_valid_q[lane] & (chosen_lane == 2'(lane));
  end

  assign write_cycle = |desc_valid_q;
  assign queue_full  = (count_q == 8'(DEPTH));
  assign write       = write_cycle & ~queue_full;

  // Build each lane's descriptor
  // The old run's fields are taken at n+6, before a switch that starts at
  // n+5 replaces them, and the lookup's fields and the exit flag at n+7.
  // Without an old flow the exit flag is 0, although vectors of bytes taken
  // before a flush may still leave.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (log_copy[lane]) begin
        desc_q[lane][15:0]  <= new_tag[lane];
        desc_q[lane][31:16] <= old_tag[lane];
        desc_q[lane][42]    <= old_valid[lane];
        desc_q[lane][47:43] <= old_slot[lane];
        desc_q[lane][63:48] <= run_bytes[lane];
      end
      if (log_build[lane]) begin
        desc_q[lane][36:32] <= new_slot[lane];
        desc_q[lane][38:37] <= 2'(lane);
        desc_q[lane][40:39] <= kind[lane];
        desc_q[lane][41]    <= (fired_q[lane] | exit_seen[lane]) & desc_q[lane][42];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= '0;
      fired_q      <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (log_build[lane]) begin
          desc_valid_q[lane] <= selected[lane];
          fired_q[lane]      <= 1'b0;
        end else begin
          if (chosen[lane])
            desc_valid_q[lane] <= 1'b0;
          fired_q[lane] <= fired_q[lane] | exit_seen[lane];
        end
      end
    end
  end

  // Pop for a DESC_LO read in a cycle without a descriptor write
  assign pop_grant = pop_pending_q & ~write_cycle;
  assign pop_read  = pop_grant & (count_q != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pending_q <= 1'b0;
      pop_read_q    <= 1'b0;
      pop_empty_q   <= 1'b0;
    end else begin
      if (pop_start)
        pop_pending_q <= 1'b1;
      else if (pop_grant)
        pop_pending_q <= 1'b0;
      pop_read_q  <= pop_read;
      pop_empty_q <= pop_grant & (count_q == 8'd0);
    end
  end

  assign pop_done = pop_read_q | pop_empty_q;
  assign pop_data = pop_read_q ? read_word[31:0] : 32'd0;

  // Keep the upper word of the last descriptor read
  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_hi <= '0;
    else if (pop_read_q)
      desc_hi <= read_word[63:32];
    else if (pop_empty_q)
      desc_hi <= '0;
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (write)
        tail_q <= tail_q + 7'd1;
      if (pop_read)
        head_q <= head_q + 7'd1;
      count_q <= count_q + {7'd0, write} - {7'd0, pop_read};
    end
  end

  assign desc_count = count_q;

  // Count the descriptors that find the queue full, saturating; a write clears
  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_count <= '0;
    else if (drop_clear)
      drop_count <= '0;
    else if (write_cycle && queue_full && drop_count != 32'hFFFF_FFFF)
      drop_count <= drop_count + 32'd1;
  end

  rxe_ram_128x64 u_queue (
    .clk        (clk),
    .enable     (write | pop_read),
    .write      (write),
    .address    (write ? tail_q : head_q),
    .write_data (desc_q[chosen_lane]),
    .read_data  (read_word)
  );

  // A lane's descriptor is written before its next one is built
  for (genvar lane = 0; lane < LANES; lane++) begin : g_log
    built_once: assert property (@(posedge clk) disable iff (!rst_n)
      !log_copy[lane] || !desc_valid_q[lane] || chosen[lane]);
  end

endmodule
