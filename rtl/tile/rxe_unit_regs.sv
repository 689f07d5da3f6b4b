// Unit configuration registers

module rxe_unit_regs #(
  parameter int UNITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write,
  input  logic [4:0]            index,
  input  logic [31:0]           write_data,
  output logic [UNITS-1:0][5:0] low_bound,
  output logic [UNITS-1:0][6:0] high_bound,
  output logic [UNITS-1:0]      chain,
  output logic [UNITS-1:0]      enable
);

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit

    logic       selected;
    logic [5:0] low_q;
    logic [6:0] high_q;
    logic       enable_q;

    assign selected = write & (index == 5'(unit));

    // Bounds and enable
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_q    <= '0;
        high_q   <= '0;
        enable_q <= 1'b0;
      end else if (selected) begin
        low_q    <= write_data[5:0];
        high_q   <= write_data[14:8];
        enable_q <= write_data[24];
      end
    end

    assign low_bound[unit]  = low_q;
    assign high_bound[unit] = high_q;
    assign enable[unit]     = enable_q;

    // Chain bit, absent on the last unit of a group
    if (unit % 4 == 3) begin : g_last
      assign chain[unit] = 1'b0;
    end else begin : g_link
      logic chain_q;

      always_ff @(posedge clk) begin
        if (!rst_n)
          chain_q <= 1'b0;
        else if (selected)
          chain_q <= write_data[16];
      end

      assign chain[unit] = chain_q;
    end

  end

endmodule
