// Context slot allocation

module rxe_slot_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  read_tile,
  input  logic        leaving_valid,
  input  logic [4:0]  leaving_slot,
  output logic [4:0]  evict_slot,
  output logic [7:0]  victim_set,
  output logic        victim_way,
  input  logic [1:0]  decide_tile,
  output logic [31:0] free_slots,
  input  logic        take,
  input  logic [1:0]  take_tile,
  input  logic [4:0]  take_slot,
  input  logic        advance,
  input  logic        clear,
  input  logic        release_slot,
  input  logic [1:0]  release_tile,
  input  logic [4:0]  release_index,
  input  logic        record,
  input  logic [1:0]  record_tile,
  input  logic [4:0]  record_slot,
  input  logic [7:0]  record_set,
  input  logic        record_way
);

  localparam int TILES = 4;
  localparam int SLOTS = 32;

  logic [TILES-1:0][SLOTS-1:0]      free_q;
  logic [TILES-1:0][4:0]            pointer_q;
  logic [TILES-1:0][SLOTS-1:0][8:0] owner_q;
  logic [4:0]                       pointer;
  logic [8:0]                       owner;

  // Eviction candidate, skipping the slot of the flow that leaves the lane
  assign pointer    = pointer_q[read_tile];
  assign evict_slot = (leaving_valid && pointer == leaving_slot) ? pointer + 5'd1 : pointer;
  assign owner      = owner_q[read_tile][evict_slot];
  assign victim_set = owner[8:1];
  assign victim_way = owner[0];

  assign free_slots = free_q[decide_tile];

  // Free-slot maps
  // A slot that is freed and taken by the same lookup ends up taken.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      free_q <= '1;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (take && take_tile == 2'(t) && take_slot == 5'(s))
            free_q[t][s] <= 1'b0;
          else if (release_slot && release_tile == 2'(t) && release_index == 5'(s))
            free_q[t][s] <= 1'b1;
        end
      end
    end
  end

  // Replacement pointers move past a slot taken by eviction
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pointer_q <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (advance && take_tile == 2'(t))
          pointer_q[t] <= take_slot + 5'd1;
      end
    end
  end

  // Slot-to-entry maps, read only where the slot is taken
  // An install is recorded one edge after its decision. The next lookup of
  // the same tile is read two edges after it at the earliest and never
  // reads the slot just taken, because that slot belongs to the flow that
  // then leaves the lane and is skipped.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (record && record_tile == 2'(t) && record_slot == 5'(s))
          owner_q[t][s] <= {record_set, record_way};
      end
    end
  end

endmodule
