// Class table and its pipeline

module rxe_class_table #(
  parameter int UNITS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [7:0]       in_byte,
  input  logic [UNITS-1:0] in_entry,
  input  logic             table_request,
  input  logic             table_write,
  input  logic [7:0]       table_address,
  input  logic [31:0]      table_write_data,
  output logic             bubble_req,
  output logic             table_accessed,
  output logic [31:0]      table_read_data,
  output logic             class_valid,
  output logic [UNITS-1:0] class_word,
  output logic [UNITS-1:0] class_entry
);

  logic             ingress_valid;
  logic [7:0]       ingress_byte;
  logic [UNITS-1:0] ingress_entry;
  logic             lookup_valid;
  logic [UNITS-1:0] lookup_entry;
  logic             table_pending;
  logic             table_grant;
  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [31:0]      ram_read_data;

  // E1 ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      ingress_byte  <= '0;
      ingress_entry <= '0;
    end else begin
      ingress_valid <= in_valid;
      ingress_byte  <= in_byte;
      ingress_entry <= in_entry;
    end
  end

  // Hold a table access until a cycle with no byte at E1
  assign table_grant = table_pending & ~ingress_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending  <= 1'b0;
      bubble_req     <= 1'b0;
      table_accessed <= 1'b0;
    end else begin
      table_pending  <= table_request | (table_pending & ~table_grant);
      bubble_req     <= table_request;
      table_accessed <= table_grant;
    end
  end

  // E2 lookup, or the configuration access in a free slot
  assign ram_enable  = ingress_valid | table_grant;
  assign ram_write   = table_grant & table_write;
  assign ram_address = table_grant ? table_address : ingress_byte;

  rxe_ram_256x32 u_class_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (table_write_data),
    .read_data  (ram_read_data)
  );

  assign table_read_data = ram_read_data;

  // Align valid and entry bits with the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_entry <= '0;
    end else begin
      lookup_valid <= ingress_valid;
      lookup_entry <= ingress_entry;
    end
  end

  // E3 class word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_word  <= '0;
      class_entry <= '0;
    end else begin
      class_valid <= lookup_valid;
      class_word  <= ram_read_data[UNITS-1:0];
      class_entry <= lookup_entry;
    end
  end

endmodule
