`timescale 1ns/1ps

// In capture the gate must follow its enable, so that scan tests the enable
// logic; in shift it must be open whatever the enable.
module clock_gate_tb;

  logic clk = 0;
  logic enable = 0;
  logic scan_en = 0;
  wire gated_clk;
  int edges = 0;
  int failures = 0;

  clock_gate dut (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always #5 clk = ~clk;

  always @(posedge gated_clk)
    edges++;

  task automatic expect_edges(string what, int count);
    edges = 0;
    repeat (8) @(negedge clk);
    if (edges != count) begin
      $display("FAIL %s: %0d gated edges in 8 cycles, expected %0d", what, edges, count);
      failures++;
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);

    // capture: scan_en low
    enable = 0;
    scan_en = 0;
    expect_edges("capture, enable low", 0);
    enable = 1;
    expect_edges("capture, enable high", 8);

    // shift: scan_en high
    enable = 0;
    scan_en = 1;
    expect_edges("shift, enable low", 8);

    if (failures == 0)
      $display("CLOCK GATE PASS");
    else
      $display("CLOCK GATE FAIL");
    $finish;
  end

endmodule
