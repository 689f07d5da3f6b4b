// Room bound of the dispatcher's ranks, on its RTL: no lane waits for room
// in more than BOUND cycles between two of its switch starts, flush cycles
// not counted, for any tags, hits and installs. A lane may drop and raise
// its request in any cycle, and asks for no switch in the four cycles after
// one starts, as the ingress does (the switch takes four and its byte is
// accepted in the fifth). One directory read is open at a time,
// and reads start at least READ_SPACING cycles apart, or never with
// NO_READS. The dispatcher's own assertions are left out, as in the
// pending-buffer proof, since these free inputs do not keep the lane
// behaviour that they rely on.
module room_bound_check (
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
  localparam int BOUND = `BOUND;
  logic flush_hold, flush_clear, flush_done;
  logic [3:0]       switch_start;
  logic [3:0]       restore;
  logic [3:0][4:0]  slot;
  logic [3:0][1:0]  kind;
  logic             probe_done;
  logic [31:0]      probe_data;
  logic             busy = 1'b0;
  logic             started = 1'b0;
  logic [3:0][2:0]  since_start = '{default: 3'd7};
  logic [4:0]       read_gap = 5'd31;
  logic [3:0][4:0]  waited = '0;

  rxe_dispatcher dut (.*);

  always_ff @(posedge clk) begin
    started <= 1'b1;
    for (int lane = 0; lane < 4; lane++)
      since_start[lane] <= (rst_n && switch_start[lane]) ? 3'd1 :
                           (since_start[lane] == 3'd7 ? 3'd7 : since_start[lane] + 3'd1);
    read_gap <= (rst_n && probe_start) ? 5'd1 : (read_gap == 5'd31 ? 5'd31 : read_gap + 5'd1);
    if (!rst_n || probe_done)
      busy <= 1'b0;
    else if (probe_start)
      busy <= 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n || switch_start[lane])
        waited[lane] <= '0;
      else if (dut.room_wait[lane] && waited[lane] != 5'd31)
        waited[lane] <= waited[lane] + 5'd1;
    end
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (busy || !rst_n) assume (!probe_start);
    // A lane that starts a switch asks for none in the next four cycles:
    // the switch takes four and its byte is accepted in the fifth
    for (int lane = 0; lane < 4; lane++)
      if (since_start[lane] <= 3'd4) assume (!switch_want[lane]);
    // Directory reads come one at a time, READ_SPACING cycles apart at least
`ifdef NO_READS
    assume (!probe_start);
`else
    if (read_gap < 5'(`READ_SPACING)) assume (!probe_start);
`endif
    if (started && rst_n)
      for (int lane = 0; lane < 4; lane++)
        assert (waited[lane] <= 5'(BOUND));
  end
endmodule
