`timescale 1ns/1ps

module register_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cycle,

  output logic        req,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        ack,
  input  logic [31:0] read_data,

  output int          errors
);

  localparam int PATIENCE = 3000;

  int ended_at;
  logic ack_before;

  initial begin
    errors = 0;
    req = 0;
    write = 0;
    address = 0;
    write_data = 0;
    ended_at = -10;
    ack_before = 0;
  end

  // The top logic runs from cycle 3, so an access raised in cycle 1 or 2 is
  // taken then and acknowledged in cycle 5.
  function automatic int expected_ack(int raised);
    return (raised + 3 > 5) ? raised + 3 : 5;
  endfunction

  // Called and returning on a falling edge: the request is on the pins from
  // the cycle of the call, and it is lowered in the cycle after cfg_ack.
  task automatic access(input logic is_write, input logic [11:0] where, input logic [31:0] data,
                        output logic [31:0] result, output int raised, output int acked);
    int waited;
    while (int'(cycle) < ended_at + 2)
      @(negedge clk);
    raised = cycle;
    req = 1;
    write = is_write;
    address = where;
    write_data = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (ack !== 1'b1 && waited < PATIENCE);
    acked = cycle;
    result = read_data;
    if (ack !== 1'b1) begin
      errors++;
      $display("BENCH FAIL cycle %0d: no cfg_ack for the %s of %h raised in cycle %0d", cycle, is_write ? "write" : "read", where, raised);
    end else if (acked != expected_ack(raised)) begin
      errors++;
      $display("BENCH FAIL cycle %0d: cfg_ack for the %s of %h raised in cycle %0d came in cycle %0d, expected cycle %0d",
               cycle, is_write ? "write" : "read", where, raised, acked, expected_ack(raised));
    end
    @(negedge clk);
    req = 0;
    ended_at = acked;
  endtask

  task automatic read(input logic [11:0] where, output logic [31:0] result);
    int raised, acked;
    access(0, where, 0, result, raised, acked);
  endtask

  task automatic write_register(input logic [11:0] where, input logic [31:0] data);
    logic [31:0] ignored;
    int raised, acked;
    access(1, where, data, ignored, raised, acked);
  endtask

  // acknowledge rules
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      ended_at = -10;
    end else if (ack === 1'b1) begin
      if (!req) begin
        errors++;
        $display("BENCH FAIL cycle %0d: cfg_ack without a request", cycle);
      end
      if (ack_before) begin
        errors++;
        $display("BENCH FAIL cycle %0d: cfg_ack high for two cycles", cycle);
      end
    end
    ack_before <= (rst_n === 1'b1) && (ack === 1'b1);
  end

endmodule
