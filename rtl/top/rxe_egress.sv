// Lane egress

module rxe_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_valid,
  input  logic [31:0] tile_exit,
  output logic        exit_valid,
  input  logic        exit_ready,
  output logic [31:0] exit_vector,
  output logic        stall
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][31:0] queue_q;
  logic [2:0]             head_q;
  logic [2:0]             tail_q;
  logic [3:0]             count_q;
  logic                   output_free;
  logic                   queue_empty;
  logic                   push;
  logic                   pop;

  assign output_free = ~exit_valid | exit_ready;
  assign queue_empty = (count_q == 4'd0);
  assign pop         = output_free & ~queue_empty;
  assign push        = tile_valid & (~queue_empty | ~output_free);

  // Stall the lane while vectors wait or the output is held
  assign stall = ~queue_empty | (exit_valid & ~exit_ready);

  // E7 output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_valid  <= 1'b0;
      exit_vector <= '0;
    end else if (output_free) begin
      exit_valid  <= ~queue_empty | tile_valid;
      exit_vector <= queue_empty ? tile_exit : queue_q[head_q];
    end
  end

  // Queue behind the output register
  // The entry at the tail is free whenever the vector goes straight to the
  // output, so it is written for every vector, clear of exit_ready's timing.
  always_ff @(posedge clk) begin
    if (tile_valid)
      queue_q[tail_q] <= tile_exit;
  end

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
      count_q <= count_q + {3'd0, push} - {3'd0, pop};
    end
  end

  // The lane stops accepting within one cycle of a stall, so eight entries always suffice
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop) || count_q < 4'(DEPTH));

endmodule
