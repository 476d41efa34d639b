`timescale 1ns / 100fs

module scan_capture_tb;

  localparam int WIDTH = 64;
  localparam int DEPTH = 8192;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stimulus [DEPTH];

  scan_capture_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;
  real period_ns;
  real capture_high_ns;
  real setup_ns;
  real return_ns;
  string stimulus_file;
  string response_file;
  int response;

  // one shift cycle: scan_in is driven while the clock is low and scan_out
  // is sampled just before the rising edge
  task automatic shift(input int row);
    #(period_ns / 4);
    scan_in = stimulus[row];
    #(period_ns / 4);
    $fwrite(response, "%b\n", scan_out);
    clk = 1'b1;
    #(period_ns / 2);
    clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("period_ns=%f", period_ns)
        || !$value$plusargs("capture_high_ns=%f", capture_high_ns) || !$value$plusargs("setup_ns=%f", setup_ns)
        || !$value$plusargs("return_ns=%f", return_ns)
        || !$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "cycles, period_ns, capture_high_ns, setup_ns, return_ns, stimulus and response are needed");
    end
    if (2 * cycles > DEPTH) begin
      $fatal(1, "%0d cycles exceed %0d", 2 * cycles, DEPTH);
    end
    if (return_ns < period_ns / 2) begin
      $fatal(1, "return_ns must be at least half the shift period");
    end
    $readmemb(stimulus_file, stimulus, 0, 2 * cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    // load
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(cycle);
    end

    // capture, one functional clock cycle with the shift clock stopped
    scan_en = 1'b0;
    #(setup_ns);
    clk = 1'b1;
    #(capture_high_ns);
    clk = 1'b0;
    #(period_ns - capture_high_ns);
    scan_en = 1'b1;

    // unload, whose first edge comes half a shift period into its cycle
    #(return_ns - period_ns / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(cycles + cycle);
    end

    $fclose(response);
    $display("SCAN CAPTURE DONE %0d cycles each way", cycles);
    $finish;
  end

endmodule
