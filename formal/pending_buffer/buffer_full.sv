// Buffer full implies a write, for any lane traffic and directory data
module buffer_full_check (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       switch_want,
  input logic [3:0][15:0] port_flow,
  input logic [3:0][15:0] resident_tag,
  input logic [3:0]       leaving_valid,
  input logic             probe_start,
  input logic             probe_way,
  input logic [7:0]       probe_set,
  input logic             flush_start,
  input logic             lanes_switching
);
  logic flush_hold;
  logic flush_clear;
  logic flush_done;
  logic [3:0]       switch_start;
  logic [3:0]       restore;
  logic [3:0][4:0]  slot;
  logic [3:0][1:0]  kind;
  logic             probe_done;
  logic [31:0]      probe_data;
  logic             busy = 1'b0;
  logic             started = 1'b0;

  rxe_dispatcher dut (.*);

  // One directory read at a time, as the configuration router issues them
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n || probe_done)
      busy <= 1'b0;
    else if (probe_start)
      busy <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
`ifndef BACK_TO_BACK
    if (busy || !rst_n) assume (!probe_start);
`endif
    if (started && rst_n) begin
      assert (!(dut.u_buffer.count_q == 4'd8 && !dut.u_buffer.pop));
      assert (dut.u_buffer.count_q == 4'd8 || !dut.u_buffer.valid_q[dut.u_buffer.tail_q]);
      cover (dut.u_buffer.count_q == 4'd8);
    end
  end
endmodule
