`timescale 1ns / 100fs

module scan_capture_tb;

  localparam int WIDTH = 64;
  localparam int DEPTH = 262144;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [31:0] pattern = '0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stimulus [DEPTH];

  scan_capture_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .pattern(pattern),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;
  int patterns;
  real period_ns;
  real capture_high_ns;
  real setup_ns;
  real return_ns;
  string stimulus_file;
  string response_file;
  int response;

  // one shift cycle: scan_in is driven while the clock is low and scan_out
  // is sampled just before the rising edge
  task automatic shift(input int row, input bit record);
    #(period_ns / 4);
    scan_in = stimulus[row];
    #(period_ns / 4);
    if (record) begin
      $fwrite(response, "%b\n", scan_out);
    end
    clk = 1'b1;
    #(period_ns / 2);
    clk = 1'b0;
  endtask

  // one functional clock cycle with the shift clock stopped
  task automatic capture();
    scan_en = 1'b0;
    #(setup_ns);
    clk = 1'b1;
    #(capture_high_ns);
    clk = 1'b0;
    #(period_ns - capture_high_ns);
    scan_en = 1'b1;

    // the next shift's first edge comes half a shift period into its cycle
    #(return_ns - period_ns / 2);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%d", patterns)
        || !$value$plusargs("period_ns=%f", period_ns)
        || !$value$plusargs("capture_high_ns=%f", capture_high_ns) || !$value$plusargs("setup_ns=%f", setup_ns)
        || !$value$plusargs("return_ns=%f", return_ns)
        || !$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "cycles, patterns, period_ns, capture_high_ns, setup_ns, return_ns, stimulus and response are needed");
    end
    if ((patterns + 1) * cycles > DEPTH) begin
      $fatal(1, "%0d patterns of %0d cycles exceed %0d rows", patterns, cycles, DEPTH);
    end
    if (return_ns < period_ns / 2) begin
      $fatal(1, "return_ns must be at least half the shift period");
    end
    $readmemb(stimulus_file, stimulus, 0, (patterns + 1) * cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    // Each pattern's held inputs change before its load, while the shift
    // holds every flop to its scan input, and the load unloads the pattern
    // before it.
    for (int index = 0; index <= patterns; index++) begin
      if (index < patterns) begin
        pattern = index;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        shift(index * cycles + cycle, index > 0);
      end
      if (index < patterns) begin
        capture();
      end
    end

    $fclose(response);
    $display("SCAN CAPTURE DONE %0d patterns of %0d cycles", patterns, cycles);
    $finish;
  end

endmodule
