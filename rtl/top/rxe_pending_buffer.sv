// Pending-update buffer

module rxe_pending_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic [7:0]           push_set,
  input  logic                 push_way,
  input  logic [22:0]          push_entry,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [7:0]           head_set,
  output logic                 head_way,
  output logic [22:0]          head_entry,
  output logic [3:0]           count,
  input  logic [7:0]           search_set,
  output logic [1:0]           found,
  output logic [1:0][22:0]     found_entry
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0]       live_q;
  logic [DEPTH-1:0][7:0]  set_q;
  logic [DEPTH-1:0]       way_q;
  logic [DEPTH-1:0][22:0] entry_q;
  logic [2:0]             head_q;
  logic [2:0]             tail_q;
  logic [3:0]             count_q;
  logic [3:0]             count_pushed;

  assign count      = count_q;
  assign head_valid = valid_q[head_q];
  assign head_set   = set_q[head_q];
  assign head_way   = way_q[head_q];
  assign head_entry = entry_q[head_q];

  // Entry flags
  // A push marks older installs of the same set and way as no longer live, so
  // that a search finds at most one entry per way. They are still written, in
  // order, before the newer one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      live_q  <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (push && tail_q == 3'(k)) begin
          valid_q[k] <= 1'b1;
          live_q[k]  <= 1'b1;
        end else begin
          if (pop && head_q == 3'(k))
            valid_q[k] <= 1'b0;
          if (push && set_q[k] == push_set && way_q[k] == push_way)
            live_q[k] <= 1'b0;
        end
      end
    end
  end

  // Entry fields
  always_ff @(posedge clk) begin
    if (push) begin
      set_q[tail_q]   <= push_set;
      way_q[tail_q]   <= push_way;
      entry_q[tail_q] <= push_entry;
    end
  end

  // Pointers
  // The count is prepared without pop, which comes late from the lane ports.
  assign count_pushed = count_q + {3'd0, push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push)
        tail_q <= tail_q + 3'd1;
      if (pop)
        head_q <= head_q + 3'd1;
      count_q <= pop ? count_pushed - 4'd1 : count_pushed;
    end
  end

  // Search one set for the newest live install of each way
  always_comb begin
    found       = '0;
    found_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (valid_q[k] && live_q[k] && set_q[k] == search_set) begin
        found[way_q[k]]       = 1'b1;
        found_entry[way_q[k]] = found_entry[way_q[k]] | entry_q[k];
      end
    end
  end

  // Room is reserved when a switch starts, so a push never finds the buffer full
  buffer_room: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop) || count_q < 4'(DEPTH));

  // An entry leaves only after it was written
  pop_valid: assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);

endmodule
