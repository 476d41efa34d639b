`timescale 1ns/1ps
`include "rays.vh"

module delivery_tb;

  localparam int RAYS = `RAYS;
  localparam int KIND_HIT = 0;
  localparam int KIND_DELIVERY = 1;
  localparam int KIND_INSTALL = 2;
  localparam int IDLE = 3;

  logic clk = 0;
  logic rst_n = 0;
  logic dlv_valid = 0;
  logic [5:0] dlv_entry = 0;
  logic ret_valid = 0;
  logic [1:0] ret_kind = 0;
  logic [`SLOT_BITS-1:0] ret_slot = 0;
  logic [511:0] ret_data = 0;
  logic [RAYS-1:0] waiting = 0;
  logic [RAYS*6-1:0] entry = 0;
  logic [RAYS*10-1:0] ray = 0;
  logic [RAYS*7-1:0] treelet = 0;
  logic [RAYS*7-1:0] flight_treelet = 0;

  wire bt_line_valid;
  wire [`SLOT_BITS-1:0] bt_line_slot;
  wire [9:0] bt_line_ray;
  wire [511:0] bt_line_data;
  wire [RAYS-1:0] deliver;
  wire delivery;
  wire [RAYS-1:0] change;
  wire [6:0] change_treelet;

  slice_return dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .dlv_valid(dlv_valid),
    .dlv_entry(dlv_entry),
    .ret_valid(ret_valid),
    .ret_kind(ret_kind),
    .ret_slot(ret_slot),
    .ret_data(ret_data),
    .waiting(waiting),
    .entry(entry),
    .ray(ray),
    .treelet(treelet),
    .flight_treelet(flight_treelet),
    .bt_line_valid(bt_line_valid),
    .bt_line_slot(bt_line_slot),
    .bt_line_ray(bt_line_ray),
    .bt_line_data(bt_line_data),
    .deliver(deliver),
    .delivery(delivery),
    .change(change),
    .change_treelet(change_treelet)
  );

  always #5 clk = ~clk;

  // slots as the slice holds them: a wait answer sets the flag and the entry
  // at the end of its cycle, and deliver clears the flag
  bit flag [RAYS];
  int slot_entry [RAYS];

  // the top's view: waiters not yet given a delivery, with the first cycle
  // in which a dlv_valid may name them
  int pending_entry [$];
  int pending_from [$];

  int cycle = 0;
  int failures = 0;
  int stimulus_failures = 0;
  bit early_wait = 0;
  bit early_done = 0;

  // this cycle's return port and its successor's
  int kind_now = IDLE;
  int slot_now = 0;
  logic [511:0] data_now = 0;
  int expected_now = -1;
  int kind_before = IDLE;
  int slot_before = 0;
  logic [511:0] data_before = 0;
  int expected_before = -1;
  bit announced = 0;
  int announced_slot = -1;

  // waits to be answered in this cycle, and a forced announcement
  int wait_slot [$];
  int wait_entry [$];
  int force_entry = -1;
  bit random_returns = 0;
  bit random_traffic = 0;

  int deliveries = 0;
  int hits = 0;
  int tight = 0;
  int successive = 0;

  task automatic fail(string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    failures++;
  endtask

  function automatic int ray_of(int slot);
    return ray[10 * slot +: 10];
  endfunction

  // the lowest slot waiting on an entry in this cycle, leaving out the one
  // that this cycle's line is delivered to
  function automatic int lowest_waiter(int target);
    for (int s = 0; s < RAYS; s++)
      if (flag[s] && slot_entry[s] == target && s != expected_now)
        return s;
    return -1;
  endfunction

  function automatic bit can_announce(int target);
    foreach (pending_entry[k])
      if (pending_entry[k] == target && pending_from[k] <= cycle)
        return 1;
    return 0;
  endfunction

  task automatic take_pending(int target);
    foreach (pending_entry[k])
      if (pending_entry[k] == target && pending_from[k] <= cycle) begin
        pending_entry.delete(k);
        pending_from.delete(k);
        return;
      end
  endtask

  task automatic answer_wait(int slot, int target);
    wait_slot.push_back(slot);
    wait_entry.push_back(target);
  endtask

  // one cycle: drive, check, then let the edge act on the slots
  task automatic step();
    int announce = -1;

    @(negedge clk);
    cycle++;

    for (int s = 0; s < RAYS; s++) begin
      waiting[s] = flag[s];
      entry[6 * s +: 6] = 6'(slot_entry[s]);
    end

    // return port: the announced line, or other traffic
    kind_before = kind_now;
    slot_before = slot_now;
    data_before = data_now;
    expected_before = expected_now;
    data_now = {16{$urandom}};
    slot_now = $urandom_range(0, RAYS - 1);
    if (announced) begin
      kind_now = KIND_DELIVERY;
      expected_now = announced_slot;
    end else begin
      expected_now = -1;
      if (random_traffic || random_returns)
        case ($urandom_range(0, 9))
          0, 1, 2: kind_now = KIND_HIT;
          3: kind_now = KIND_INSTALL;
          default: kind_now = IDLE;
        endcase
      else
        kind_now = IDLE;
    end
    ret_valid = kind_now != IDLE;
    ret_kind = (kind_now == IDLE) ? 2'($urandom) : 2'(kind_now);
    ret_slot = `SLOT_BITS'(slot_now);
    ret_data = data_now;

    // random waits, some of them on the entries that deliveries are due on
    if (random_traffic && $urandom_range(0, 2) == 0) begin
      int slot = $urandom_range(0, RAYS - 1);
      bit taken = flag[slot];
      foreach (wait_slot[k])
        if (wait_slot[k] == slot)
          taken = 1;
      if (!taken)
        answer_wait(slot, ($urandom_range(0, 7) == 0) ? $urandom_range(0, 63) : $urandom_range(0, 3));
    end

    // announcement of the next line
    // Whether a slot waits in time is a matter of the stimulus here, so the
    // order is asserted on it: in the cycle of every dlv_valid a slot must
    // wait on the entry with its flag and entry already set, and not be taken
    // by this cycle's line. +early_wait breaks the order once to show that
    // the assertion fires.
    if (force_entry >= 0) begin
      announce = force_entry;
      force_entry = -1;
    end else if (random_traffic && $urandom_range(0, 1) == 0) begin
      int target = $urandom_range(0, 3);
      if ($urandom_range(0, 3) == 0 && pending_entry.size() != 0)
        target = pending_entry[$urandom_range(0, pending_entry.size() - 1)];
      if (can_announce(target))
        announce = target;
    end
    dlv_valid = announce >= 0;
    dlv_entry = (announce >= 0) ? 6'(announce) : 6'($urandom);
    announced = announce >= 0;
    announced_slot = -1;
    if (announced) begin
      take_pending(announce);
      announced_slot = lowest_waiter(announce);
      if (announced_slot < 0) begin
        $display("FAIL cycle %0d: stimulus: dlv_valid for entry %0d with no slot waiting on it since an earlier cycle",
                 cycle, announce);
        failures++;
        stimulus_failures++;
      end
      if (kind_now == KIND_DELIVERY)
        successive++;
    end

    #1;
    check();

    // the edge: wait answers set flags, deliveries clear them
    for (int s = 0; s < RAYS; s++)
      if (deliver[s])
        flag[s] = 0;
    foreach (wait_slot[k]) begin
      flag[wait_slot[k]] = 1;
      slot_entry[wait_slot[k]] = wait_entry[k];
      pending_entry.push_back(wait_entry[k]);
      pending_from.push_back(cycle + 1);
    end
    wait_slot.delete();
    wait_entry.delete();

    if (cycle > 40000) begin
      fail("watchdog");
      finish();
    end
  endtask

  task automatic check();
    logic [RAYS-1:0] wanted;

    // the line's cycle: pick, flag clear
    wanted = 0;
    if (kind_now == KIND_DELIVERY && expected_now >= 0)
      wanted[expected_now] = 1;
    if (deliver !== wanted)
      fail($sformatf("deliver %h, expected %h (%s)", deliver, wanted,
                     kind_now == KIND_DELIVERY ? $sformatf("delivery to slot %0d", expected_now) : "no delivery"));
    for (int s = 0; s < RAYS; s++)
      if (deliver[s] === 1'b1 && !flag[s])
        fail($sformatf("second delivery to slot %0d (ray %0d), which no longer waits", s, ray_of(s)));
    if (delivery !== (kind_now == KIND_DELIVERY))
      fail($sformatf("delivery %b with a return of kind %0d", delivery, kind_now));

    // the node-line register, a cycle after the return
    if (kind_before == KIND_HIT || (kind_before == KIND_DELIVERY && expected_before >= 0)) begin
      int slot = (kind_before == KIND_HIT) ? slot_before : expected_before;
      if (bt_line_valid !== 1'b1 || bt_line_slot !== `SLOT_BITS'(slot) || bt_line_ray !== 10'(ray_of(slot))
          || bt_line_data !== data_before)
        fail($sformatf("%s for slot %0d: node line valid %b slot %0d ray %0d%s, expected slot %0d ray %0d",
                       kind_before == KIND_HIT ? "hit" : "delivery", slot, bt_line_valid, bt_line_slot,
                       bt_line_ray, bt_line_data === data_before ? "" : " with other data", slot, ray_of(slot)));
      if (kind_before == KIND_HIT)
        hits++;
      else
        deliveries++;
    end else if (bt_line_valid !== 1'b0) begin
      fail($sformatf("node line for slot %0d with no hit or delivery in the cycle before", bt_line_slot));
    end
  endtask

  task automatic reset_slots();
    for (int s = 0; s < RAYS; s++) begin
      flag[s] = 0;
      slot_entry[s] = $urandom_range(0, 63);
    end
    pending_entry.delete();
    pending_from.delete();
    wait_slot.delete();
    wait_entry.delete();
    kind_now = IDLE;
    expected_now = -1;
    announced = 0;
  endtask

  // reset from the cycle after a step, for some cycles
  task automatic reset(int cycles);
    @(negedge clk);
    cycle++;
    rst_n = 0;
    dlv_valid = 0;
    ret_valid = 0;
    reset_slots();
    for (int s = 0; s < RAYS; s++)
      waiting[s] = 0;
    repeat (cycles - 1) begin
      @(negedge clk);
      cycle++;
      #1;
      if (bt_line_valid !== 0)
        fail("node line in reset");
    end
    rst_n = 1;
    kind_now = IDLE;
    kind_before = IDLE;
  endtask

  // waiters answered now, deliveries announced from the cycle after the
  // last answer, one a cycle
  task automatic deliveries_in_a_row(int target, int slots [$], int count);
    foreach (slots[k])
      answer_wait(slots[k], target);
    step();
    for (int k = 0; k < count; k++) begin
      force_entry = target;
      step();
    end
    repeat (3) step();
  endtask

  task automatic expect_flags(string what, int slots [$], bit value);
    foreach (slots[k])
      if (flag[slots[k]] != value)
        fail($sformatf("%s: slot %0d %s", what, slots[k], value ? "no longer waits" : "still waits"));
  endtask

  task automatic finish();
    $display("deliveries %0d (%0d right after another), hits %0d, earliest announcements %0d", deliveries,
             successive, hits, tight);
    if (early_wait && stimulus_failures == 0)
      fail("the early wait did not trip the stimulus assertion");
    if (failures == 0)
      $display("DELIVERY PASS");
    else
      $display("DELIVERY FAIL (%0d)", failures);
    $finish;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    early_wait = $test$plusargs("early_wait");

    for (int s = 0; s < RAYS; s++) begin
      ray[10 * s +: 10] = 10'(100 + 7 * s);
      treelet[7 * s +: 7] = 7'($urandom);
      flight_treelet[7 * s +: 7] = 7'($urandom);
    end
    reset_slots();
    repeat (3) @(negedge clk);
    cycle = 3;
    rst_n = 1;
    repeat (2) step();

    // three waiters, deliveries in two and in three successive cycles
    deliveries_in_a_row(9, '{17, 4, 11}, 2);
    expect_flags("two deliveries on three waiters", '{4, 11}, 0);
    expect_flags("two deliveries on three waiters", '{17}, 1);
    force_entry = 9;
    step();
    repeat (3) step();
    expect_flags("third delivery", '{17}, 0);

    deliveries_in_a_row(33, '{24, 0, 12}, 3);
    expect_flags("three deliveries on three waiters", '{0, 12, 24}, 0);

    // two entries interleaved, one a cycle
    answer_wait(3, 5);
    answer_wait(8, 6);
    answer_wait(2, 5);
    answer_wait(20, 6);
    step();
    for (int k = 0; k < 4; k++) begin
      force_entry = (k % 2 == 0) ? 5 : 6;
      step();
    end
    repeat (3) step();
    expect_flags("two entries interleaved", '{2, 3, 8, 20}, 0);

    // the earliest announcement: the wait answered in the cycle before
    answer_wait(14, 40);
    step();
    answer_wait(15, 40);
    force_entry = 40;
    tight++;
    step();
    force_entry = 40;
    tight++;
    step();
    repeat (3) step();
    expect_flags("earliest announcements", '{14, 15}, 0);

    // hits between and around deliveries
    answer_wait(6, 12);
    answer_wait(1, 12);
    answer_wait(19, 12);
    step();
    random_returns = 1;
    repeat (5) step();
    random_returns = 0;
    for (int k = 0; k < 3; k++) begin
      force_entry = 12;
      step();
      random_returns = 1;
      step();
      random_returns = 0;
    end
    repeat (3) step();
    expect_flags("hits between deliveries", '{1, 6, 19}, 0);

    // a dlv_valid whose line never comes: reset in the next cycle
    answer_wait(2, 21);
    answer_wait(6, 21);
    step();
    force_entry = 21;
    step();
    force_entry = 21;
    step();
    reset(3);
    repeat (3) step();
    answer_wait(2, 21);
    answer_wait(6, 22);
    step();
    force_entry = 21;
    step();
    force_entry = 22;
    step();
    repeat (3) step();
    expect_flags("deliveries after a reset", '{2, 6}, 0);

    // the same, with the slice running on for some cycles before its reset
    answer_wait(4, 30);
    answer_wait(9, 30);
    step();
    force_entry = 30;
    step();
    announced = 0;
    repeat (3) step();
    expect_flags("a dlv_valid without its line", '{4, 9}, 1);
    reset(4);
    repeat (2) step();
    answer_wait(9, 30);
    answer_wait(4, 31);
    step();
    force_entry = 30;
    step();
    force_entry = 31;
    step();
    repeat (3) step();
    expect_flags("deliveries after a lost line and a reset", '{4, 9}, 0);

    // random traffic
    random_traffic = 1;
    repeat (4000) step();

    // a wait answered in the cycle of its delivery's dlv_valid
    if (early_wait) begin
      random_traffic = 0;
      repeat (4) step();
      answer_wait(23, 50);
      force_entry = 50;
      step();
      random_traffic = 1;
      repeat (50) step();
    end

    // let the top announce what it still owes
    random_traffic = 0;
    while (pending_entry.size() != 0) begin
      force_entry = pending_entry[0];
      step();
    end
    repeat (3) step();
    for (int s = 0; s < RAYS; s++)
      if (flag[s])
        fail($sformatf("slot %0d still waits on entry %0d at the end", s, slot_entry[s]));
    finish();
  end

endmodule
