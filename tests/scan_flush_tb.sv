`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int WIDTH = 64;
  localparam int DEPTH = 8192;

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stimulus [DEPTH];

  // shift mode throughout
  scan_flush_dut dut (
    .clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;
  real period_ns;
  string stimulus_file;
  string response_file;
  int response;

  // Each cycle drives scan_in while the clock is low and samples scan_out
  // just before the rising edge, so the sample holds what the edge before
  // it shifted out.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("period_ns=%f", period_ns)
        || !$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "cycles, period_ns, stimulus and response are needed");
    end
    if (cycles > DEPTH) begin
      $fatal(1, "%0d cycles exceed %0d", cycles, DEPTH);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(period_ns / 4);
      scan_in = stimulus[cycle];
      #(period_ns / 4);
      $fwrite(response, "%b\n", scan_out);
      clk = 1'b1;
      #(period_ns / 2);
      clk = 1'b0;
    end

    $fclose(response);
    $display("SCAN FLUSH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
