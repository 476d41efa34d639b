`timescale 1ns/1ps
`include "rays.vh"

module leaf_queue_tb;

  // first leaf of a group added behind an idle queue, in cycles after the add
  localparam int IDLE_LATENCY = 3;
  localparam int MAX_GROUPS = 4096;
  localparam int CREDIT_CAP = 40;

  logic clk = 0;
  logic rst_n = 0;
  logic offer = 0;
  logic add = 0;
  logic [9:0] add_ray = 0;
  logic [`SLOT_BITS-1:0] add_slot = 0;
  logic [7:0] add_mask = 0;
  logic [2:0] add_key = 0;
  logic [33:0] add_base = 0;
  logic [15:0] add_lines = 0;
  logic leaf_credit = 0;

  wire full;
  wire [3:0] add_tag;
  wire leaf_valid;
  wire [9:0] leaf_ray;
  wire [33:0] leaf_line;
  wire [1:0] leaf_count;
  wire last;
  wire [`SLOT_BITS-1:0] last_slot;
  wire [3:0] last_tag;

  slice_leaf_queue dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .offer(offer),
    .add(add),
    .add_ray(add_ray),
    .add_slot(add_slot),
    .add_mask(add_mask),
    .add_key(add_key),
    .add_base(add_base),
    .add_lines(add_lines),
    .full(full),
    .add_tag(add_tag),
    .leaf_credit(leaf_credit),
    .leaf_valid(leaf_valid),
    .leaf_ray(leaf_ray),
    .leaf_line(leaf_line),
    .leaf_count(leaf_count),
    .last(last),
    .last_slot(last_slot),
    .last_tag(last_tag)
  );

  always #5 clk = ~clk;

  // groups
  int group_ray [MAX_GROUPS];
  int group_slot [MAX_GROUPS];
  int group_tag [MAX_GROUPS];
  int group_added [MAX_GROUPS];
  int group_leaves [MAX_GROUPS];
  bit group_timed [MAX_GROUPS];
  int group_end [MAX_GROUPS];
  int groups = 0;

  // leaves still to come, in order
  typedef struct {
    int group;
    int index;
    logic [33:0] line;
    logic [1:0] count;
    bit final_leaf;
  } leaf_t;

  leaf_t expected [$];

  // places held: group number, or -1
  int owner [16];

  int cycle = 0;
  int failures = 0;
  int granted = 0;
  int sent = 0;
  int previous_leaf = -10;
  bit last_before = 0;
  logic [`SLOT_BITS-1:0] last_slot_before;
  logic [3:0] last_tag_before;

  // how the credits are given: 0 none, 1 back for every request, 2 random,
  // 3 only those still owed
  int credit_mode = 0;
  int credit_return = 0;
  bit timed = 0;

  // timing cases reached
  int case_idle = 0;
  int case_stored = 0;
  int case_add_bus = 0;
  int case_after = 0;

  // leaves seen in a window, for the credit burst
  int window_count = 0;
  int window_first = 0;
  int window_last = 0;

  task automatic fail(string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    failures++;
  endtask

  function automatic int held_places();
    int count = 0;
    for (int position = 0; position < 16; position++)
      if (owner[position] >= 0)
        count++;
    return count;
  endfunction

  // leaves of a group in near-to-far order, each at the base plus the lines
  // of all slots below it
  task automatic queue_leaves(int group, logic [7:0] mask, logic [2:0] key, logic [33:0] base,
                              logic [15:0] lines);
    leaf_t leaf;
    int total = 0;
    int index = 0;
    for (int position = 0; position < 8; position++)
      if (mask[position ^ key])
        total++;
    for (int position = 0; position < 8; position++) begin
      int slot = position ^ key;
      logic [33:0] offset = 0;
      if (!mask[slot])
        continue;
      for (int below = 0; below < slot; below++)
        offset += {32'd0, lines[2 * below +: 2]};
      leaf.group = group;
      leaf.index = index;
      leaf.line = base + offset;
      leaf.count = lines[2 * slot +: 2];
      leaf.final_leaf = index == total - 1;
      expected.push_back(leaf);
      index++;
    end
    group_leaves[group] = total;
  endtask

  // a group for the next add: a leaf slot is hit only if it has lines
  task automatic make_group(int shape);
    logic [15:0] lines;
    logic [7:0] nonempty;
    logic [7:0] mask;
    case (shape)
      1: begin
        lines = 16'hffff;
        mask = 8'hff;
      end
      2: begin
        lines = 16'hffff;
        mask = 8'h80;
      end
      3: begin
        lines = 16'hffff;
        mask = 8'h01;
      end
      default: begin
        if (shape > 10) begin
          // exactly shape - 10 leaves
          for (int slot = 0; slot < 8; slot++)
            lines[2 * slot +: 2] = 2'($urandom_range(1, 3));
          mask = 0;
          while ($countones(mask) < shape - 10)
            mask[$urandom_range(0, 7)] = 1;
        end else begin
          lines = 16'($urandom);
          if ($urandom_range(0, 3) == 0)
            lines |= 16'h5555;
          for (int slot = 0; slot < 8; slot++)
            nonempty[slot] = |lines[2 * slot +: 2];
          if (nonempty == 0) begin
            lines[1:0] = 2'd1;
            nonempty[0] = 1;
          end
          do
            mask = 8'($urandom) & nonempty;
          while (mask == 0);
        end
      end
    endcase
    add_lines = lines;
    add_mask = mask;
    add_key = 3'($urandom);
    add_base = ($urandom_range(0, 7) == 0) ? 34'h3_ffff_fff0 + 34'($urandom_range(0, 15))
                                           : {2'($urandom), 32'($urandom)};
    add_ray = 10'($urandom);
    add_slot = `SLOT_BITS'($urandom_range(0, `RAYS - 1));
  endtask

  // check one cycle's outputs, before its inputs are driven
  task automatic check_outputs();
    leaf_t leaf;

    if (leaf_valid) begin
      sent++;
      if (sent > granted)
        fail($sformatf("leaf request %0d with %0d credits given", sent, granted));
      if (expected.size() == 0) begin
        fail("leaf request with no leaf queued");
      end else begin
        int group;
        leaf = expected.pop_front();
        group = leaf.group;
        if (leaf_ray !== group_ray[group] || leaf_line !== leaf.line || leaf_count !== leaf.count)
          fail($sformatf("group %0d leaf %0d: ray %0d line %h count %0d, expected ray %0d line %h count %0d",
                         group, leaf.index, leaf_ray, leaf_line, leaf_count, group_ray[group], leaf.line,
                         leaf.count));

        // last flag raised in the cycle before the group's last request
        if (leaf.final_leaf) begin
          if (!last_before)
            fail($sformatf("group %0d: last leaf sent without the last flag in the cycle before", group));
          else if (last_slot_before !== `SLOT_BITS'(group_slot[group]) || last_tag_before !== 4'(group_tag[group]))
            fail($sformatf("group %0d: last flag for slot %0d tag %0d, expected slot %0d tag %0d", group,
                           last_slot_before, last_tag_before, group_slot[group], group_tag[group]));
        end else if (last_before) begin
          fail($sformatf("group %0d: last flag raised before leaf %0d of %0d", group, leaf.index,
                         group_leaves[group]));
        end

        // timing, while credits never run out
        if (leaf.index == 0) begin
          if (group_timed[group] && (group == 0 || group_timed[group - 1])) begin
            int due;
            int previous_end = (group == 0) ? -100 : group_end[group - 1];
            if (group_added[group] <= previous_end - 2) begin
              due = previous_end + 1;
              if (group_added[group] == previous_end - 2)
                case_add_bus++;
              else
                case_stored++;
            end else begin
              due = group_added[group] + IDLE_LATENCY;
              if (group_added[group] == previous_end - 1)
                case_after++;
              else
                case_idle++;
            end
            if (cycle != due)
              fail($sformatf("group %0d added in cycle %0d: first leaf in cycle %0d, expected %0d (last leaf of the group before in cycle %0d)",
                             group, group_added[group], cycle, due, previous_end));
          end
        end else if (group_timed[group] && cycle != previous_leaf + 1) begin
          fail($sformatf("group %0d: leaf %0d in cycle %0d after leaf %0d in cycle %0d", group, leaf.index,
                         cycle, leaf.index - 1, previous_leaf));
        end
        if (leaf.final_leaf)
          group_end[group] = cycle;
        previous_leaf = cycle;
      end

      window_count++;
      if (window_count == 1)
        window_first = cycle;
      window_last = cycle;
    end else if (last_before) begin
      fail("last flag with no leaf request in the next cycle");
    end

    // the place of a group is released with its last flag
    if (last) begin
      if (expected.size() == 0 || !expected[0].final_leaf)
        fail("last flag while the next leaf is not the last of its group");
      else if (owner[last_tag] != expected[0].group)
        fail($sformatf("last flag with tag %0d, which group %0d does not hold", last_tag, expected[0].group));
      else
        owner[last_tag] = -1;
    end
    last_before = last;
    last_slot_before = last_slot;
    last_tag_before = last_tag;

    if (full !== (held_places() == 16))
      fail($sformatf("full is %b with %0d groups held", full, held_places()));
  endtask

  // drive one cycle's inputs
  task automatic drive(bit want_add, int shape);
    if (want_add && !full) begin
      make_group(shape);
      offer = 1;
      add = 1;
      if (owner[add_tag] >= 0)
        fail($sformatf("new group given place %0d, still held by group %0d", add_tag, owner[add_tag]));
      owner[add_tag] = groups;
      group_ray[groups] = add_ray;
      group_slot[groups] = add_slot;
      group_tag[groups] = add_tag;
      group_added[groups] = cycle;
      group_timed[groups] = timed;
      queue_leaves(groups, add_mask, add_key, add_base, add_lines);
      groups++;
    end else begin
      // a result offered and then not added leaves nothing behind
      offer = $urandom_range(0, 1);
      add = 0;
      add_ray = 10'($urandom);
      add_mask = 8'($urandom);
      add_key = 3'($urandom);
      add_base = {2'($urandom), 32'($urandom)};
      add_lines = 16'($urandom);
      add_slot = `SLOT_BITS'($urandom_range(0, `RAYS - 1));
    end

    case (credit_mode)
      1: leaf_credit = credit_return > 0;
      2: leaf_credit = (granted - sent < CREDIT_CAP) && ($urandom_range(0, 1) == 0);
      3: leaf_credit = credit_return > 0;
      default: leaf_credit = 0;
    endcase
    if (credit_return > 0)
      credit_return--;
    if (leaf_credit)
      granted++;
  endtask

  // Outputs are sampled and inputs driven at the falling edge, so cycle n is
  // the one after rising edge n, and a group added in cycle n is written at
  // rising edge n + 1.
  task automatic step(bit want_add, int shape = 0);
    @(negedge clk);
    cycle++;
    check_outputs();
    if (leaf_valid && credit_mode == 1)
      credit_return++;
    drive(want_add, shape);
    if (cycle > 20000) begin
      fail("watchdog");
      finish();
    end
  endtask

  task automatic drain();
    int quiet = 0;
    while (expected.size() != 0 || quiet < 8) begin
      step(0);
      quiet = (expected.size() == 0) ? quiet + 1 : 0;
    end
  endtask

  task automatic finish();
    if (expected.size() != 0)
      fail($sformatf("%0d leaves never sent", expected.size()));
    if (case_idle == 0 || case_stored == 0 || case_add_bus == 0 || case_after == 0)
      fail($sformatf("timing cases not all reached: idle %0d, stored %0d, added in the last pick %0d, added after it %0d",
                     case_idle, case_stored, case_add_bus, case_after));
    $display("groups %0d, leaves %0d, timing cases: idle %0d, stored %0d, added in the last pick %0d, added after it %0d",
             groups, sent, case_idle, case_stored, case_add_bus, case_after);
    if (failures == 0)
      $display("LEAF QUEUE PASS");
    else
      $display("LEAF QUEUE FAIL (%0d)", failures);
    $finish;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int position = 0; position < 16; position++)
      owner[position] = -1;

    repeat (3) @(negedge clk);
    rst_n = 1;

    // credits ahead of the requests, then one back for each request
    credit_mode = 1;
    credit_return = CREDIT_CAP;
    repeat (CREDIT_CAP + 2) step(0);

    // groups at random gaps, with timing checked
    timed = 1;
    for (int shape = 1; shape <= 3; shape++) begin
      step(1, shape);
      repeat (6) step(0);
    end
    for (int leaves = 1; leaves <= 8; leaves++)
      for (int gap = 0; gap <= leaves + 4; gap++) begin
        step(1, 10 + leaves);
        repeat (gap) step(0);
        step(1, 10 + $urandom_range(1, 8));
        drain();
      end
    for (int group = 0; group < 150; group++) begin
      int gap;
      gap = $urandom_range(0, 9);
      if (gap >= 6)
        gap = $urandom_range(0, 2);
      step(1);
      repeat (gap) step(0);
    end
    repeat (12) step(1);
    drain();
    timed = 0;

    // use up the credits, then fill the queue with none left
    credit_mode = 0;
    credit_return = 0;
    while (sent < granted)
      step(1, 1);
    repeat (6) step(0);
    if (sent != granted)
      fail($sformatf("%0d requests for %0d credits", sent, granted));
    while (!full)
      step(1);
    repeat (6) step(1);
    if (held_places() != 16)
      fail($sformatf("%0d groups held with the queue full", held_places()));

    // seven credits, seven requests in successive cycles
    window_count = 0;
    credit_return = 7;
    credit_mode = 3;
    repeat (7) step(0);
    credit_mode = 0;
    repeat (12) step(0);
    if (window_count != 7 || window_last - window_first != 6)
      fail($sformatf("7 credits gave %0d requests in cycles %0d to %0d", window_count, window_first,
                     window_last));

    // random credits with the queue kept near full
    credit_mode = 2;
    repeat (400) step($urandom_range(0, 3) != 0);
    repeat (400) step($urandom_range(0, 2) == 0);

    // last requests
    credit_mode = 1;
    credit_return = CREDIT_CAP - (granted - sent);
    drain();
    finish();
  end

endmodule
