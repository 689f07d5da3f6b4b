// Counter unit

module rxe_counter_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shift,
  input  logic        clear,
  input  logic        take_bus,
  input  logic        take_own,
  input  logic        inject,
  input  logic        chain_select,
  input  logic        chain_in,
  input  logic [63:0] restore_bus,
  output logic [63:0] vector,
  output logic        shift_out
);

  logic        gate_enable;
  logic        gated_clk;
  logic [63:0] source;
  logic        shift_in;
  logic [62:0] low_next;
  logic        top_next;

  // Gate the vector flops
  assign gate_enable = shift | clear | take_bus | ~take_own | ~rst_n;

  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Select the source vector
  assign source = ({64{take_bus}} & restore_bus) | ({64{take_own}} & vector);

  // Pick the bit shifted in
  assign shift_in = chain_select ? chain_in : inject;

  // Bit 63 leaves through shift_out and gets its next state from top_next. Keep the two nets apart,
  // because the unbounded-repetition and overrun changes patch each of them alone.
  assign shift_out = source[63];

  always_comb begin
    if (shift) begin
      low_next = {source[61:0], shift_in};
      top_next = source[62];
    end else if (clear) begin
      low_next = '0;
      top_next = 1'b0;
    end else begin
      low_next = source[62:0];
      top_next = source[63];
    end
  end

  // Update the vector
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      vector <= '0;
    else
      vector <= {top_next, low_next};
  end

endmodule
