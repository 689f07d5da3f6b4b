// Per-unit update controls

module rxe_unit_ctrl #(
  parameter int UNITS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             class_valid,
  input  logic [UNITS-1:0] class_word,
  input  logic [UNITS-1:0] class_entry,
  input  logic [UNITS-1:0] enable,
  input  logic             load_first,
  input  logic             load_second,
  input  logic             restore,
  output logic [UNITS-1:0] shift,
  output logic [UNITS-1:0] clear,
  output logic [UNITS-1:0] take_bus,
  output logic [UNITS-1:0] take_own,
  output logic [UNITS-1:0] inject
);

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit

    logic match;
    logic load;
    logic shift_q;
    logic clear_q;
    logic take_bus_q;
    logic take_own_q;
    logic inject_q;

    // Units 8k to 8k+3 load in beat 0, units 8k+4 to 8k+7 in beat 1
    assign match = class_word[unit] & enable[unit];
    assign load  = (unit % 8 < 4) ? load_first : load_second;

    // Keep one register set per unit, so that none drives more than 64 vector flops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shift_q    <= 1'b0;
        clear_q    <= 1'b0;
        take_bus_q <= 1'b0;
        take_own_q <= 1'b1;
        inject_q   <= 1'b0;
      end else begin
        shift_q    <= class_valid & match;
        clear_q    <= class_valid & ~match;
        take_bus_q <= load & restore;
        take_own_q <= ~load;
        inject_q   <= class_entry[unit];
      end
    end

    assign shift[unit]    = shift_q;
    assign clear[unit]    = clear_q;
    assign take_bus[unit] = take_bus_q;
    assign take_own[unit] = take_own_q;
    assign inject[unit]   = inject_q;

  end

endmodule
