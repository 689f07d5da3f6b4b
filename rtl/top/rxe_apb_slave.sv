// APB slave

module rxe_apb_slave (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        core_active,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t state_q;
  logic   acknowledge_seen;
  logic   crossing_idle;

  rxe_sync2 u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (preset_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // A transfer starts only when the previous acknowledge has fallen
  assign crossing_idle = ~request & ~acknowledge_seen;

  // Transfer sequence
  // A transfer is taken on apb_sel alone, in its setup phase or, when the
  // crossing was busy, in its access phase. apb_ready rises one edge later
  // at the earliest, so it always falls in the access phase and apb_enable
  // is not needed.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      state_q    <= IDLE;
      request    <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (apb_sel && crossing_idle) begin
            if (!core_active) begin
              state_q    <= RESPOND;
              apb_ready  <= 1'b1;
              apb_slverr <= 1'b1;
              apb_rdata  <= '0;
            end else begin
              state_q <= WAIT;
              request <= 1'b1;
            end
          end
        end
        WAIT: begin
          if (!core_active) begin
            state_q    <= RESPOND;
            request    <= 1'b0;
            apb_ready  <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata  <= '0;
          end else if (acknowledge_seen) begin
            state_q    <= RESPOND;
            request    <= 1'b0;
            apb_ready  <= 1'b1;
            apb_slverr <= 1'b0;
            apb_rdata  <= response_data;
          end
        end
        default: begin
          state_q    <= IDLE;
          apb_ready  <= 1'b0;
          apb_slverr <= 1'b0;
        end
      endcase
    end
  end

  // Hold the request fields while the request is open
  // The fields have no reset. presetn is not aligned to pclk, so it can clear
  // some of them at the edge that raises the request, and the core, which
  // presetn does not reset, would then perform an access at a cleared
  // address. Only the request qualifies them.
  always_ff @(posedge pclk) begin
    if (state_q == IDLE && apb_sel && crossing_idle && core_active) begin
      request_write   <= apb_write;
      request_address <= apb_addr[15:2];
      request_data    <= apb_wdata;
    end
  end

endmodule
