`timescale 1ns/1ps

module primitive_unit
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cycle,
  input  int          number,
  input  int          leaf_credits,
  input  int          credit_delay,
  input  logic [31:0] seed,
  input  logic        hold,

  input  logic        leaf_valid,
  output logic        leaf_ready,
  input  logic [9:0]  leaf_ray,

  output int          errors
);

  int held_credits;
  int owed;
  int returns [256];
  logic [31:0] random_state;

  initial begin
    errors = 0;
    leaf_ready = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      held_credits = 0;
      owed = 0;
      foreach (returns[i])
        returns[i] = 0;
      random_state = seed;
      leaf_ready <= 0;
    end else begin

      // leaf request into the queue
      if (leaf_valid === 1'b1) begin
        if (held_credits == 0) begin
          errors++;
          $display("BENCH FAIL cycle %0d: prim%0d leaf request for ray %0d without a credit", cycle, number, leaf_ray);
        end else begin
          held_credits--;
        end
        random_state = next_random(random_state);
        returns[(cycle + 1 + (credit_delay > 0 ? random_state % (credit_delay + 1) : 0)) % 256]++;
      end
      if (leaf_ready)
        held_credits++;

      // credits for the next cycle, kept back while the unit is held
      if (cycle == 16)
        owed += leaf_credits;
      owed += returns[(cycle + 1) % 256];
      returns[(cycle + 1) % 256] = 0;
      if (cycle >= 16 && owed > 0 && !hold) begin
        leaf_ready <= 1;
        owed--;
      end else begin
        leaf_ready <= 0;
      end
    end
  end

endmodule
