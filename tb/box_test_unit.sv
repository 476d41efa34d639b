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
  input  logic         loop,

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

  // loop phases: results by the cycle they are due, and visits by ray
  localparam int SPAN = 64;
  logic due_valid [SPAN];
  logic [4:0] due_slot [SPAN];
  logic [7:0] due_mask [SPAN];
  logic [2:0] due_key [SPAN];
  logic [79:0] due_node [SPAN];
  int visits [1024];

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
      foreach (due_valid[i])
        due_valid[i] = 0;
      foreach (visits[i])
        visits[i] = 0;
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
        if (loop) begin
          schedule(line_data);
        end else if (queued == DEPTH) begin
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
      if (loop) begin
        send_due();
      end else if (queued > 0 && result_due[head] <= cycle + 1 && hit_credits > 0) begin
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

  // In a loop phase the lines of a slice alternate between two contents, and
  // bit 511 tells which. A line whose content does not match the parity of
  // its cycle gets its result one cycle late, so that the ray's next line,
  // of the other content, leaves in a cycle of the right parity. A result
  // due in a cycle that is taken moves by two cycles, and by one only when
  // every cycle of the right parity is taken.
  task automatic schedule(logic [511:0] data);
    int visit;
    int latency;
    int wait_cycles;
    int due;
    bit found;
    visit = visits[line_ray];
    visits[line_ray]++;
    latency = (data[511] == cycle[0]) ? LATENCY : LATENCY + 1;
    found = 0;
    for (int step = 0; step < 2 * SPAN && !found; step++) begin
      wait_cycles = (step < SPAN) ? latency + ((step % 2 == 0) ? step : -step - 1) : step - SPAN + 2;
      found = wait_cycles >= 2 && wait_cycles < SPAN && !due_valid[(cycle + wait_cycles) % SPAN];
    end
    if (!found) begin
      errors++;
      $display("BENCH FAIL cycle %0d: bt%0d has no free cycle for a result", cycle, number);
    end else begin
      // every occupied slot is hit, and at the last visit only the leaves
      due = (cycle + wait_cycles) % SPAN;
      due_valid[due] = 1;
      due_slot[due] = line_slot;
      due_mask[due] = data[87:80] & ((visit + 1 >= loop_visits(line_ray)) ? ~data[55:48] : 8'hFF);
      due_key[due] = order_key(line_ray);
      due_node[due] = data[79:0];
    end
  endtask

  // A result that finds no hit-result credit waits for the next free cycle.
  task automatic send_due();
    int now;
    int later;
    now = (cycle + 1) % SPAN;
    hit_valid <= 0;
    if (due_valid[now] && hit_credits > 0) begin
      hit_valid <= 1;
      hit_slot <= due_slot[now];
      hit_mask <= due_mask[now];
      hit_key <= due_key[now];
      hit_node <= due_node[now];
      due_valid[now] = 0;
      hit_credits--;
    end else if (due_valid[now]) begin
      later = (now + 1) % SPAN;
      while (due_valid[later] && later != now)
        later = (later + 1) % SPAN;
      due_valid[later] = 1;
      due_slot[later] = due_slot[now];
      due_mask[later] = due_mask[now];
      due_key[later] = due_key[now];
      due_node[later] = due_node[now];
      due_valid[now] = 0;
    end
  endtask

endmodule
