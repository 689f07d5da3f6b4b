// Directory macro with free read data, for the proof
module rxe_ram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
  (* anyseq *) logic [63:0] value;
  assign read_data = value;
endmodule
