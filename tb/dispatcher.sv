`timescale 1ns/1ps

module dispatcher
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cycle,
  input  int          done_credits,
  input  int          credit_delay,
  input  logic [31:0] seed,
  input  logic        hold,

  output logic        start_valid,
  input  logic        start_ready,
  output logic [9:0]  start_ray,
  output logic [6:0]  start_treelet,
  output logic [23:0] start_root,

  input  logic        done_valid,
  output logic        done_ready,
  input  logic [9:0]  done_ray,

  output int          errors
);

  logic [9:0] queue_ray [MAX_JOBS];
  logic [6:0] queue_treelet [MAX_JOBS];
  logic [23:0] queue_root [MAX_JOBS];
  int queue_delay [MAX_JOBS];
  int queued;
  int start_credits;
  int head;
  int tail;
  int last_start;

  int held_done;
  int owed;
  int returns [256];
  logic [31:0] random_state;

  initial begin
    errors = 0;
    queued = 0;
    head = 0;
    tail = 0;
    start_valid = 0;
    start_ray = 0;
    start_treelet = 0;
    start_root = 0;
    done_ready = 0;
  end

  function automatic void enqueue(logic [9:0] ray, logic [6:0] treelet, logic [23:0] root, int delay);
    queue_ray[tail] = ray;
    queue_treelet[tail] = treelet;
    queue_root[tail] = root;
    queue_delay[tail] = delay;
    tail = (tail + 1) % MAX_JOBS;
    queued++;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      start_credits = 0;
      held_done = 0;
      owed = 0;
      head = 0;
      tail = 0;
      queued = 0;
      last_start = -100000;
      foreach (returns[i])
        returns[i] = 0;
      random_state = seed;
      start_valid <= 0;
      done_ready <= 0;
    end else begin

      // ray starts under the block's credits
      if (start_ready === 1'b1) begin
        start_credits++;
        if (start_credits > START_CREDITS) begin
          errors++;
          $display("BENCH FAIL cycle %0d: dispatcher holds %0d start credits, more than %0d", cycle, start_credits, START_CREDITS);
        end
      end
      if (queued > 0 && start_credits > 0 && !hold && int'(cycle) + 1 - last_start >= queue_delay[head]) begin
        start_valid <= 1;
        start_ray <= queue_ray[head];
        start_treelet <= queue_treelet[head];
        start_root <= queue_root[head];
        head = (head + 1) % MAX_JOBS;
        queued--;
        start_credits--;
        last_start = cycle + 1;
      end else begin
        start_valid <= 0;
      end

      // done records
      if (done_valid === 1'b1) begin
        if (held_done == 0) begin
          errors++;
          $display("BENCH FAIL cycle %0d: done record for ray %0d without a credit", cycle, done_ray);
        end else begin
          held_done--;
        end
        random_state = next_random(random_state);
        returns[(cycle + 1 + (credit_delay > 0 ? random_state % (credit_delay + 1) : 0)) % 256]++;
      end
      if (done_ready)
        held_done++;
      if (cycle == 16)
        owed += done_credits;
      owed += returns[(cycle + 1) % 256];
      returns[(cycle + 1) % 256] = 0;
      if (cycle >= 16 && owed > 0) begin
        done_ready <= 1;
        owed--;
      end else begin
        done_ready <= 0;
      end
    end
  end

endmodule
