// Flow directory macros

module rxe_flow_directory (
  input  logic            clk,
  input  logic            lookup_read,
  input  logic [7:0]      lookup_set,
  input  logic            probe_read,
  input  logic            probe_way,
  input  logic [7:0]      probe_set,
  input  logic            write_valid,
  input  logic            write_way,
  input  logic [7:0]      write_set,
  input  logic [22:0]     write_entry,
  output logic            probe_taken,
  output logic            write_taken,
  output logic [1:0][22:0] read_entry
);

  logic [1:0]       probe_request;
  logic [1:0]       write_request;
  logic [1:0]       enable;
  logic [1:0]       write;
  logic [1:0][7:0]  address;
  logic [1:0][63:0] read_word;

  // Serve lookup reads first, then register reads, then buffered installs
  // A register read takes only its own way, so an install to the other way is
  // written in the same cycle. The lookup, which comes late from the lane
  // ports, only gates requests that are ready from registers.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      probe_request[w] = probe_read & (probe_way == 1'(w));
      write_request[w] = write_valid & (write_way == 1'(w)) & ~(probe_read & probe_way == write_way);
      write[w]         = write_request[w] & ~lookup_read;
      enable[w]        = lookup_read | probe_request[w] | write_request[w];
      if (lookup_read)
        address[w] = lookup_set;
      else if (probe_request[w])
        address[w] = probe_set;
      else
        address[w] = write_set;
    end
  end

  assign probe_taken = probe_read & ~lookup_read;
  assign write_taken = (write_request[0] | write_request[1]) & ~lookup_read;

  rxe_ram_256x64 u_way0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data ({41'd0, write_entry}),
    .read_data  (read_word[0])
  );

  rxe_ram_256x64 u_way1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data ({41'd0, write_entry}),
    .read_data  (read_word[1])
  );

  assign read_entry[0] = read_word[0][22:0];
  assign read_entry[1] = read_word[1][22:0];

endmodule
