// 256x64 SRAM model

module fakeram_256x64 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [63:0]    wd_in,
  output reg  [63:0]    rd_out
);

  reg [63:0] mem [0:255];

  // A write replaces the whole word, and a read returns the word as it was before the edge.
  // With ce_in low the read port keeps its last value.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
