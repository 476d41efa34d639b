`timescale 1ns/1ps

module box_test_unit
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  input  int           number,
  input  int           line_credits,
  input  int           credit_delay,
  input  logic [31:0]  seed,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [4:0]   line_slot,
  input  logic [9:0]   line_ray,
  input  logic [511:0] line_data,

  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [4:0]   hit_slot,
  output logic [7:0]   hit_mask,
  output logic [2:0]   hit_key,
  output logic [79:0]  hit_node,

  output int           errors
);

  localparam int LATENCY = 15;
  localparam int DEPTH = 64;

  int held_credits;
  int hit_credits;
  int owed;
  int returns [256];
  logic [31:0] random_state;

  logic [31:0] result_due [DEPTH];
  logic [4:0] result_slot [DEPTH];
  logic [7:0] result_mask [DEPTH];
  logic [2:0] result_key [DEPTH];
  logic [79:0] result_node [DEPTH];
  int head;
  int tail;
  int queued;

  initial begin
    errors = 0;
    line_ready = 0;
    hit_valid = 0;
    hit_slot = 0;
    hit_mask = 0;
    hit_key = 0;
    hit_node = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      held_credits = 0;
      hit_credits = 0;
      owed = 0;
      head = 0;
      tail = 0;
      queued = 0;
      foreach (returns[i])
        returns[i] = 0;
      random_state = seed;
      line_ready <= 0;
      hit_valid <= 0;
    end else begin

      // node line, tested in a fixed time
      if (line_valid === 1'b1) begin
        if (held_credits == 0) begin
          errors++;
          $display("BENCH FAIL cycle %0d: bt%0d node line for ray %0d without a credit", cycle, number, line_ray);
        end else begin
          held_credits--;
        end
        if (queued == DEPTH) begin
          errors++;
          $display("BENCH FAIL cycle %0d: bt%0d result queue overflow", cycle, number);
        end else begin
          result_due[tail] = cycle + LATENCY;
          result_slot[tail] = line_slot;
          result_mask[tail] = line_data[87:80] & hit_hash(line_ray, line_data[121:88]);
          result_key[tail] = order_key(line_ray);
          result_node[tail] = line_data[79:0];
          tail = (tail + 1) % DEPTH;
          queued++;
        end
        random_state = next_random(random_state);
        returns[(cycle + 1 + (credit_delay > 0 ? random_state % (credit_delay + 1) : 0)) % 256]++;
      end

      // credits seen at the end of this cycle
      if (line_ready)
        held_credits++;
      if (hit_ready === 1'b1) begin
        hit_credits++;
        if (hit_credits > RAYS) begin
          errors++;
          $display("BENCH FAIL cycle %0d: bt%0d holds %0d hit-result credits, more than RAYS", cycle, number, hit_credits);
        end
      end

      // line credits for the next cycle
      if (cycle == 16)
        owed += line_credits;
      owed += returns[(cycle + 1) % 256];
      returns[(cycle + 1) % 256] = 0;
      if (cycle >= 16 && owed > 0) begin
        line_ready <= 1;
        owed--;
      end else begin
        line_ready <= 0;
      end

      // hit result for the next cycle
      if (queued > 0 && result_due[head] <= cycle + 1 && hit_credits > 0) begin
        hit_valid <= 1;
        hit_slot <= result_slot[head];
        hit_mask <= result_mask[head];
        hit_key <= result_key[head];
        hit_node <= result_node[head];
        head = (head + 1) % DEPTH;
        queued--;
        hit_credits--;
      end else begin
        hit_valid <= 0;
      end
    end
  end

endmodule
