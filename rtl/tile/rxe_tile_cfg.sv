// Tile configuration port

module rxe_tile_cfg #(
  parameter int UNITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [9:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,
  input  logic [UNITS-1:0][5:0] low_bound,
  input  logic [UNITS-1:0][6:0] high_bound,
  input  logic [UNITS-1:0]      chain,
  input  logic [UNITS-1:0]      enable,
  input  logic                  switch_running,
  output logic                  unit_write,
  output logic [4:0]            unit_index,
  output logic [31:0]           write_data,
  output logic                  table_request,
  output logic                  table_write,
  output logic [7:0]            table_address,
  input  logic                  table_accessed,
  input  logic [31:0]           table_read_data
);

  logic        request;
  logic        write_held;
  logic [9:0]  address_held;
  logic        is_table;
  logic        is_unit;
  logic        is_status;
  logic [31:0] unit_word;
  logic [31:0] status_word;
  logic [31:0] register_word;
  logic        done_next;
  logic [31:0] read_next;

  // Take the request, and hold its fields until the next one
  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= cfg_req;
  end

  // The fields have no reset. A reset that reaches them before the request
  // or the class table's pending bit would let that bit write a cleared
  // address, so only the bits qualify them.
  always_ff @(posedge clk) begin
    if (cfg_req) begin
      write_held   <= cfg_write;
      address_held <= cfg_addr;
      write_data   <= cfg_wdata;
    end
  end

  // Decode the word address
  assign is_table  = address_held[9:8] == 2'b00;
  assign is_unit   = address_held[9:5] == 5'b01000;
  assign is_status = address_held == 10'h120;

  assign unit_index    = address_held[4:0];
  assign unit_write    = request & write_held & is_unit;
  assign table_request = request & is_table;
  assign table_write   = write_held;
  assign table_address = address_held[7:0];

  // Read back a unit register, zero for a unit that is not built
  always_comb begin
    unit_word = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_index == 5'(unit)) begin
        unit_word[5:0]  = low_bound[unit];
        unit_word[14:8] = high_bound[unit];
        unit_word[16]   = chain[unit];
        unit_word[24]   = enable[unit];
      end
    end
  end

  // Status word, whose other bits are spare
  always_comb begin
    status_word      = '0;
    status_word[5:0] = 6'(UNITS);
    status_word[8]   = switch_running;
  end

  assign register_word = is_unit ? unit_word : (is_status ? status_word : '0);

  // Finish a register access at once, and a table access after its macro cycle
  assign done_next = (request & ~is_table) | table_accessed;

  always_comb begin
    if (write_held)
      read_next = '0;
    else if (table_accessed)
      read_next = table_read_data;
    else if (request)
      read_next = register_word;
    else
      read_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done  <= done_next;
      cfg_rdata <= read_next;
    end
  end

endmodule
