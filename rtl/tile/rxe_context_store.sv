// Context store and switch sequencer

module rxe_context_store #(
  parameter int UNITS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sw_start,
  input  logic                   sw_save,
  input  logic [4:0]             sw_save_slot,
  input  logic                   sw_load,
  input  logic                   sw_restore,
  input  logic [4:0]             sw_load_slot,
  input  logic [UNITS-1:0][63:0] vector,
  output logic [UNITS-1:0][63:0] restore_bus,
  output logic                   load_first,
  output logic                   load_second,
  output logic                   restore,
  output logic                   switch_running
);

  localparam int MACROS = 4;

  logic       start_seen;
  logic       save_flag;
  logic [4:0] save_slot;
  logic [1:0] save_wait;
  logic       save_first;
  logic       save_second;
  logic [4:0] load_slot;
  logic       save_beat;
  logic       ram_enable;
  logic       ram_write;
  logic [5:0] ram_address;

  logic [MACROS-1:0][255:0] ram_write_data;
  logic [MACROS-1:0][255:0] ram_read_data;

  // Switch inputs, with the slots held for the whole sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      load_first <= 1'b0;
    end else begin
      start_seen <= sw_start;
      load_first <= sw_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_flag <= 1'b0;
      save_slot <= '0;
    end else if (sw_start) begin
      save_flag <= sw_save;
      save_slot <= sw_save_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore   <= 1'b0;
      load_slot <= '0;
    end else if (sw_load) begin
      restore   <= sw_restore;
      load_slot <= sw_load_slot;
    end
  end

  // Write the save beats at edges n+6 and n+7, and read the restore beats at n+8 and n+9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_wait   <= '0;
      save_first  <= 1'b0;
      save_second <= 1'b0;
      load_second <= 1'b0;
    end else begin
      save_wait   <= {save_wait[0], start_seen};
      save_first  <= save_wait[1];
      save_second <= save_first;
      load_second <= load_first;
    end
  end

  assign switch_running = start_seen | (|save_wait) | save_first | save_second | load_first | load_second;

  // Drive the four macros together
  assign save_beat   = save_first | save_second;
  assign ram_write   = save_beat & save_flag;
  assign ram_enable  = ram_write | ((load_first | load_second) & restore);
  assign ram_address = save_beat ? {save_slot, save_second} : {load_slot, load_second};

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro

    // Macro k holds units 8k to 8k+3 in beat 0 and 8k+4 to 8k+7 in beat 1
    for (genvar part = 0; part < 4; part++) begin : g_part
      localparam int FIRST  = 8 * macro + part;
      localparam int SECOND = 8 * macro + 4 + part;

      logic [63:0] first_vector;
      logic [63:0] second_vector;

      if (FIRST < UNITS) begin : g_first
        assign first_vector = vector[FIRST];
        assign restore_bus[FIRST] = ram_read_data[macro][64*part +: 64];
      end else begin : g_first_absent
        assign first_vector = '0;
      end

      if (SECOND < UNITS) begin : g_second
        assign second_vector = vector[SECOND];
        assign restore_bus[SECOND] = ram_read_data[macro][64*part +: 64];
      end else begin : g_second_absent
        assign second_vector = '0;
      end

      assign ram_write_data[macro][64*part +: 64] = save_second ? second_vector : first_vector;
    end

    rxe_ram_64x256 u_context_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data[macro]),
      .read_data  (ram_read_data[macro])
    );

  end

  // Switch timing from the top
  sw_load_follows_start : assert property (
    @(posedge clk) disable iff (!rst_n) load_first == $past(save_second)
  );

  sw_start_after_save : assert property (
    @(posedge clk) disable iff (!rst_n) start_seen |-> ~((|save_wait) | save_first | save_second)
  );

endmodule
