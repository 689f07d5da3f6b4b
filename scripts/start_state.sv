// Start states of the simulator's gate-level runs
//
// Sign-off's gate-level check runs each test from three random starts and
// from all ones, which fill every register and memory of the design. The
// project's gate-level bench repeats those starts in the simulator, which
// draws them only for the instances of one module, named on its command
// line. This bench shows that such a start reaches what the design holds:
// a register of that module, a register and a memory of an instance inside
// it, none of them reset. One nanosecond into the run it reads them, and:
//   EXPECT = 0 (the four-state start): each must be wholly unknown;
//   EXPECT = 1 (all ones): each must be all ones;
//   EXPECT = 2 (a random start): none may hold an unknown bit, none may be
//            all zeros or all ones, and no two of the six words may be
//            equal, so that each was drawn on its own.
// It prints the six words on one line, "start-state: words ...", so that
// the starts of several seeds can be compared, and ends with
// "start-state: PASS, ..." or "start-state: FAIL, ...".

`timescale 1ns/1ps

module start_state_leaf (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] d
);
  logic [31:0] word;
  logic [31:0] mem [0:3];
  // Never loaded in this bench: they keep their start values
  always_ff @(posedge clk) if (load) word <= d;
  always_ff @(posedge clk) if (load) mem[d[1:0]] <= d;
endmodule

module start_state_part (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] d
);
  logic [31:0] word;
  always_ff @(posedge clk) if (load) word <= d;
  start_state_leaf u_leaf (.clk(clk), .load(load), .d(d));
endmodule

module start_state_tb #(
  parameter int EXPECT = 0
);
  logic        clk  = 1'b0;
  logic        load = 1'b0;
  logic [31:0] d    = 32'h0;
  logic [31:0] words [0:5];
  int          failures = 0;

  start_state_part dut (.clk(clk), .load(load), .d(d));

  always #5 clk = ~clk;

  initial begin
    #1;
    words[0] = dut.word;
    words[1] = dut.u_leaf.word;
    for (int i = 0; i < 4; i++) words[2 + i] = dut.u_leaf.mem[i];
    $display("start-state: words %h %h %h %h %h %h",
             words[0], words[1], words[2], words[3], words[4], words[5]);
    for (int i = 0; i < 6; i++) begin
      case (EXPECT)
        0: if (words[i] !== 32'hxxxx_xxxx) begin
             $display("start-state: word %0d is %h, not unknown", i, words[i]);
             failures++;
           end
        1: if (words[i] !== 32'hffff_ffff) begin
             $display("start-state: word %0d is %h, not all ones", i, words[i]);
             failures++;
           end
        default: begin
          if ($isunknown(words[i]) || words[i] == 32'h0 || words[i] == 32'hffff_ffff) begin
            $display("start-state: word %0d is %h, not a drawn value", i, words[i]);
            failures++;
          end
          for (int j = 0; j < i; j++)
            if (words[i] === words[j]) begin
              $display("start-state: words %0d and %0d are both %h", j, i, words[i]);
              failures++;
            end
        end
      endcase
    end
    if (failures == 0)
      $display("start-state: PASS, every register and memory word held the start that EXPECT=%0d names", EXPECT);
    else
      $display("start-state: FAIL, %0d words out of the start that EXPECT=%0d names", failures, EXPECT);
    $finish;
  end
endmodule
