// Configuration router

module rxe_cfg_router #(
  parameter int UNITS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [13:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic [2:0]       log_kinds,
  output logic [3:0]       log_lanes,
  input  logic [3:0]       resident_valid,
  input  logic [3:0]       in_switch,
  output logic             pop_start,
  input  logic             pop_done,
  input  logic [31:0]      pop_data,
  input  logic [31:0]      desc_hi,
  input  logic [7:0]       desc_count,
  input  logic [31:0]      drop_count,
  output logic             drop_clear,
  output logic             probe_start,
  output logic             probe_way,
  output logic [7:0]       probe_set,
  input  logic             probe_done,
  input  logic [31:0]      probe_data,
  output logic             flush_start,
  input  logic             flush_done,
  output logic [3:0]       tile_req,
  output logic             tile_write,
  output logic [9:0]       tile_addr,
  output logic [31:0]      tile_wdata,
  input  logic [3:0]       tile_done,
  input  logic [3:0][31:0] tile_rdata
);

  localparam int TILES = 4;

  localparam logic [31:0] ID_VALUE = {16'h5258, 8'(UNITS), 8'h02};

  // Register word addresses
  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_LOG_MASK   = 10'h001;
  localparam logic [9:0] REG_DESC_COUNT = 10'h002;
  localparam logic [9:0] REG_DROP_COUNT = 10'h003;
  localparam logic [9:0] REG_DESC_LO    = 10'h004;
  localparam logic [9:0] REG_DESC_HI    = 10'h005;
  localparam logic [9:0] REG_STATUS     = 10'h006;
  localparam logic [9:0] REG_CONTROL    = 10'h007;

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACK
  } state_t;

  state_t      state_q;
  logic        request_seen;
  logic        launch_q;
  logic        command_write_q;
  logic [13:0] command_address_q;
  logic [31:0] command_data_q;
  logic        top_space;
  logic        directory_space;
  logic        tile_space;
  logic [1:0]  tile_index;
  logic [9:0]  word;
  logic        tile_access;
  logic        local_done;
  logic [31:0] local_data;
  logic        done;
  logic [31:0] result;
  logic [2:0]  log_kinds_q;
  logic [3:0]  log_lanes_q;
  logic        tile_done_q;
  logic [31:0] tile_rdata_q;

  rxe_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Capture the request, which the APB side holds stable while it is open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write_q   <= 1'b0;
      command_address_q <= '0;
      command_data_q    <= '0;
    end else if (state_q == IDLE && request_seen) begin
      command_write_q   <= request_write;
      command_address_q <= request_address;
      command_data_q    <= request_data;
    end
  end

  // Decode the address
  assign top_space       = (command_address_q[13:10] == 4'h0);
  assign directory_space = (command_address_q[13:9] == 5'b00010);
  assign tile_space      = (command_address_q[13:12] == 2'b01);
  assign tile_index      = command_address_q[11:10];
  assign word            = command_address_q[9:0];

  assign tile_access = launch_q & tile_space;
  assign pop_start   = launch_q & top_space & (word == REG_DESC_LO) & ~command_write_q;
  assign probe_start = launch_q & directory_space & ~command_write_q;
  assign drop_clear  = launch_q & top_space & (word == REG_DROP_COUNT) & command_write_q;
  assign flush_start = launch_q & top_space & (word == REG_CONTROL) & command_write_q & command_data_q[0];
  assign local_done  = launch_q & ~tile_space & ~pop_start & ~probe_start & ~flush_start;
  assign probe_way   = command_address_q[8];
  assign probe_set   = command_address_q[7:0];

  // Top registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_kinds_q <= '0;
      log_lanes_q <= '0;
    end else if (launch_q && top_space && word == REG_LOG_MASK && command_write_q) begin
      log_kinds_q <= command_data_q[2:0];
      log_lanes_q <= command_data_q[11:8];
    end
  end

  assign log_kinds = log_kinds_q;
  assign log_lanes = log_lanes_q;

  always_comb begin
    local_data = 32'd0;
    if (top_space) begin
      case (word)
        REG_ID:         local_data = ID_VALUE;
        REG_LOG_MASK:   local_data = {20'd0, log_lanes_q, 5'd0, log_kinds_q};
        REG_DESC_COUNT: local_data = {24'd0, desc_count};
        REG_DROP_COUNT: local_data = drop_count;
        REG_DESC_HI:    local_data = desc_hi;
        REG_STATUS:     local_data = {24'd0, in_switch, resident_valid};
        default:        local_data = 32'd0;
      endcase
    end
  end

  // Tile stages, one request at a time
  // The four tiles share the request fields, and only the request pulse is
  // their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_req <= '0;
    end else begin
      for (int t = 0; t < TILES; t++)
        tile_req[t] <= tile_access & (tile_index == 2'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (tile_access) begin
      tile_write <= command_write_q;
      tile_addr  <= word;
      tile_wdata <= command_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done_q  <= 1'b0;
      tile_rdata_q <= '0;
    end else begin
      tile_done_q  <= |tile_done;
      tile_rdata_q <= '0;
      for (int t = 0; t < TILES; t++) begin
        if (tile_done[t])
          tile_rdata_q <= tile_rdata[t];
      end
    end
  end

  // Result of the access
  assign done = local_done | pop_done | probe_done | tile_done_q | flush_done;

  always_comb begin
    if (command_write_q)
      result = 32'd0;
    else if (local_done)
      result = local_data;
    else if (pop_done)
      result = pop_data;
    else if (probe_done)
      result = probe_data;
    else
      result = tile_rdata_q;
  end

  // Access sequence
  // An access is performed once per rising request. If the request has
  // already fallen when the access ends, the result is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      launch_q    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      launch_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request_seen) begin
            state_q  <= BUSY;
            launch_q <= 1'b1;
          end
        end
        BUSY: begin
          if (done) begin
            if (request_seen) begin
              state_q     <= ACK;
              acknowledge <= 1'b1;
            end else begin
              state_q <= IDLE;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            state_q     <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the read data until the next access ends
  // A core reset may fall after the acknowledge has started across to pclk,
  // and the APB side then still completes the access with these data, so
  // they have no reset.
  always_ff @(posedge clk) begin
    if (state_q == BUSY && done && request_seen)
      response_data <= result;
  end

endmodule
