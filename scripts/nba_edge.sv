// Nonblocking drives from a task, against registers clocked on the same edge
//
// The project's benches drive their inputs from tasks, with nonblocking
// assignments right after a rising clock edge. By the standard's event
// order, a register clocked on that edge takes the input's old value, and
// the new one only on the next edge. This bench drives a signal so and
// reads two registers, one on the signal itself and one behind a gate, one
// nanosecond after the edge: both must still be 0. With BLOCKING = 1 the
// drive is a blocking assignment, which the registers may take at once, and
// the check must fail.
//
// It prints "nba-edge: PASS, ..." or "nba-edge: FAIL, ...".

`timescale 1ns/1ps

module nba_edge_cells (
  input  logic clk,
  input  logic a,
  output logic q_direct,
  output logic q_gated
);
  // Two registers as a netlist holds them, each a process of its own
  logic n_direct, n_gated;
  assign n_direct = a;
  assign n_gated  = ~(~a & 1'b1);
  always @(posedge clk) q_direct <= n_direct;
  always @(posedge clk) q_gated  <= n_gated;
endmodule

module nba_edge_tb #(
  parameter int BLOCKING = 0
);
  logic clk = 1'b0;
  logic a   = 1'b0;
  logic q_direct, q_gated;
  int   failures = 0;

  nba_edge_cells dut (.clk(clk), .a(a), .q_direct(q_direct), .q_gated(q_gated));

  always #5 clk = ~clk;

  task automatic drive_after_edge();
    @(posedge clk);
    if (BLOCKING) a = 1'b1;
    else a <= 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    if (q_direct !== 1'b0 || q_gated !== 1'b0) begin
      $display("nba-edge: FAIL, the registers left reset at %b%b before the drive", q_direct, q_gated);
      $finish;
    end
    drive_after_edge();
    #1;
    $display("nba-edge: 1 ns after the driving edge: a=%b, registers %b and %b", a, q_direct, q_gated);
    if (q_direct !== 1'b0) failures++;
    if (q_gated !== 1'b0) failures++;
    @(posedge clk);
    #1;
    $display("nba-edge: 1 ns after the next edge: registers %b and %b", q_direct, q_gated);
    if (q_direct !== 1'b1) failures++;
    if (q_gated !== 1'b1) failures++;
    if (failures == 0)
      $display("nba-edge: PASS, both registers took the drive one edge after it, as the standard orders");
    else
      $display("nba-edge: FAIL, %0d register samples out of the standard's order", failures);
    $finish;
  end
endmodule
