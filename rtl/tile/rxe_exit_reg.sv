// Exit vector register

module rxe_exit_reg #(
  parameter int UNITS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   class_valid,
  input  logic [UNITS-1:0][63:0] vector,
  input  logic [UNITS-1:0][5:0]  low_bound,
  input  logic [UNITS-1:0][6:0]  high_bound,
  input  logic [UNITS-1:0]       chain,
  output logic                   exit_valid,
  output logic [31:0]            exit_vec
);

  logic             update_valid;
  logic             vector_valid;
  logic [UNITS-1:0] window_hit;
  logic [UNITS-1:0] group_hit;
  logic [31:0]      exit_next;

  // Valid through E4 and E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      update_valid <= class_valid;
      vector_valid <= update_valid;
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit

    logic [63:0] lower_mask;
    logic [63:0] upper_mask;

    // Window from lo to hi, where a high bound past 63 acts as 63
    assign lower_mask = {64{1'b1}} << low_bound[unit];
    assign upper_mask = high_bound[unit][6] ? {64{1'b1}} : {64{1'b1}} >> (6'd63 - high_bound[unit][5:0]);

    assign window_hit[unit] = |(vector[unit] & lower_mask & upper_mask);

    // OR the windows along a chain, and report at its last unit
    if (unit % 4 == 0) begin : g_head
      assign group_hit[unit] = window_hit[unit];
    end else begin : g_link
      assign group_hit[unit] = window_hit[unit] | (chain[unit-1] & group_hit[unit-1]);
    end

    assign exit_next[unit] = group_hit[unit] & ~chain[unit];

  end

  if (UNITS < 32) begin : g_absent
    assign exit_next[31:UNITS] = '0;
  end

  // E6 exit register, loaded by valid bytes only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_valid <= 1'b0;
      exit_vec   <= '0;
    end else begin
      exit_valid <= vector_valid;
      if (vector_valid)
        exit_vec <= exit_next;
    end
  end

endmodule
