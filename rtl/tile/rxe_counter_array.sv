// Counter array

module rxe_counter_array #(
  parameter int UNITS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [UNITS-1:0]       shift,
  input  logic [UNITS-1:0]       clear,
  input  logic [UNITS-1:0]       take_bus,
  input  logic [UNITS-1:0]       take_own,
  input  logic [UNITS-1:0]       inject,
  input  logic [UNITS-1:0]       chain,
  input  logic [UNITS-1:0][63:0] restore_bus,
  output logic [UNITS-1:0][63:0] vector
);

  logic [UNITS-1:0] shift_out;
  logic [UNITS-1:0] chain_select;
  logic [UNITS-1:0] chain_in;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit

    // Chain only inside an aligned group of four
    if (unit % 4 == 0) begin : g_head
      assign chain_select[unit] = 1'b0;
      assign chain_in[unit]     = 1'b0;
    end else begin : g_link
      assign chain_select[unit] = chain[unit-1];
      assign chain_in[unit]     = shift_out[unit-1];
    end

    rxe_counter_unit u_unit (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .shift        (shift[unit]),
      .clear        (clear[unit]),
      .take_bus     (take_bus[unit]),
      .take_own     (take_own[unit]),
      .inject       (inject[unit]),
      .chain_select (chain_select[unit]),
      .chain_in     (chain_in[unit]),
      .restore_bus  (restore_bus[unit]),
      .vector       (vector[unit]),
      .shift_out    (shift_out[unit])
    );

  end

endmodule
