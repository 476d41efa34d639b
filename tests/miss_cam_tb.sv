`timescale 1ns/1ps

module miss_cam_tb;

  localparam int MAX_MISSES = 8192;
  localparam int STAGES = 3;

  // a read returns no earlier than this after its allocation
  localparam int READ_DELAY = 8;

  logic clk = 0;
  logic rst_n = 0;
  logic advance = 0;
  logic [3:0] head_valid = 0;
  logic [127:0] head_line = 0;
  logic [7:0] head_src = 0;
  logic [19:0] head_slot = 0;
  logic beat_valid = 0;
  logic beat_good = 0;
  logic [5:0] beat_entry = 0;
  logic install_done = 0;
  logic [5:0] install_entry = 0;
  logic [5:0] lookup_entry = 0;
  logic [3:0] lookup_clear = 0;
  logic [3:0] more_waiting = 0;

  wire [3:0] pop;
  wire busy;
  wire result_valid;
  wire [1:0] result_slice;
  wire [4:0] result_slot;
  wire [5:0] result_entry;
  wire result_park;
  wire alloc_valid;
  wire [33:0] alloc_line;
  wire add_valid;
  wire [63:0] held;
  wire [63:0] entry_valid;
  wire [2175:0] entry_line;
  wire [63:0] entry_open;
  wire [63:0] entry_arrived;
  wire [63:0] entry_installed;
  wire [63:0] entry_failed;
  wire [255:0] entry_waiting;
  wire [1:0] freed;
  wire [6:0] in_use;

  top_miss_cam u_cam (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .advance(advance),
    .head_valid(head_valid),
    .head_line(head_line),
    .head_src(head_src),
    .head_slot(head_slot),
    .pop(pop),
    .entry_valid(entry_valid),
    .entry_open(entry_open),
    .entry_line(entry_line),
    .busy(busy),
    .result_valid(result_valid),
    .result_slice(result_slice),
    .result_slot(result_slot),
    .result_entry(result_entry),
    .result_park(result_park),
    .alloc_valid(alloc_valid),
    .alloc_line(alloc_line),
    .add_valid(add_valid),
    .held(held)
  );

  top_fill_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .alloc_valid(alloc_valid),
    .add_valid(add_valid),
    .result_entry(result_entry),
    .result_slice(result_slice),
    .alloc_line(alloc_line),
    .held(held),
    .beat_valid(beat_valid),
    .beat_good(beat_good),
    .beat_entry(beat_entry),
    .install_done(install_done),
    .install_entry(install_entry),
    .lookup_entry(lookup_entry),
    .lookup_clear(lookup_clear),
    .more_waiting(more_waiting),
    .valid(entry_valid),
    .line(entry_line),
    .open(entry_open),
    .arrived(entry_arrived),
    .installed(entry_installed),
    .failed(entry_failed),
    .waiting(entry_waiting),
    .freed(freed),
    .in_use(in_use)
  );

  always #5 clk = ~clk;

  // misses
  localparam int NONE = 0;
  localparam int ALLOCATE = 1;
  localparam int JOIN = 2;
  localparam int PARK = 3;

  logic [33:0] miss_line [MAX_MISSES];
  int miss_src [MAX_MISSES];
  int miss_slot [MAX_MISSES];
  int miss_popped [MAX_MISSES];
  int miss_outcome [MAX_MISSES];
  int miss_entry [MAX_MISSES];
  int miss_answered [MAX_MISSES];
  int misses = 0;

  int bank_queue [4][$];
  int stage [1:STAGES];

  int cycle = 0;
  int failures = 0;
  int answers = 0;
  int pops = 0;

  // table state one cycle back
  logic [63:0] valid_before = 0;
  logic [63:0] failed_before = 0;
  logic alloc_before = 0;
  logic [5:0] alloc_entry_before = 0;

  // checks due in the cycle after an allocation or a join
  int due_miss = -1;

  int allocated_at [64];

  // fill side: one-shot requests for the next cycle, or random
  bit random_fill = 0;
  bit random_advance = 0;
  int fill_rate = 1;
  int request_beat = -1;
  bit request_good = 1;
  int request_install = -1;
  int request_clear = -1;
  logic [3:0] request_slices = 0;

  // cases reached
  int joins = 0;
  int allocations = 0;
  int parks = 0;
  int joins_in_flight = 0;

  task automatic fail(string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    failures++;
  endtask

  function automatic logic [33:0] line_of(int e);
    return entry_line[34 * e +: 34];
  endfunction

  function automatic int open_with_line(logic [33:0] line, int skip);
    for (int e = 0; e < 64; e++)
      if (e != skip && entry_open[e] && line_of(e) === line)
        return e;
    return -1;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      ALLOCATE: return "allocate";
      JOIN: return "join";
      PARK: return "park";
      default: return "none";
    endcase
  endfunction

  function automatic int miss(logic [33:0] line, int src, int slot);
    miss_line[misses] = line;
    miss_src[misses] = src;
    miss_slot[misses] = slot;
    miss_outcome[misses] = NONE;
    miss_entry[misses] = -1;
    miss_popped[misses] = -1;
    bank_queue[line[1:0]].push_back(misses);
    misses++;
    return misses - 1;
  endfunction

  // The testbench plays the per-bank miss queues and the fill side (R beats,
  // installs, served waiters). Inputs are driven at the falling edge and
  // outputs sampled just after, so cycle n is the one after rising edge n.
  task automatic drive();
    for (int b = 0; b < 4; b++) begin
      head_valid[b] = bank_queue[b].size() != 0;
      if (head_valid[b]) begin
        int id = bank_queue[b][0];
        head_line[32 * b +: 32] = miss_line[id][33:2];
        head_src[2 * b +: 2] = 2'(miss_src[id]);
        head_slot[5 * b +: 5] = 5'(miss_slot[id]);
      end else begin
        head_line[32 * b +: 32] = 32'($urandom);
        head_src[2 * b +: 2] = 2'($urandom);
        head_slot[5 * b +: 5] = 5'($urandom);
      end
    end
    advance = random_advance ? ($urandom_range(0, 9) != 0) : 1'b1;

    beat_valid = 0;
    install_done = 0;
    lookup_clear = 0;
    more_waiting = 0;
    beat_entry = 6'($urandom);
    install_entry = 6'($urandom);
    lookup_entry = 6'($urandom);
    if (random_fill) begin
      int start = $urandom_range(0, 63);
      for (int k = 0; k < 64; k++) begin
        int e = (start + k) % 64;
        if (!beat_valid && entry_valid[e] && !entry_arrived[e] && !entry_failed[e]
            && cycle - allocated_at[e] >= READ_DELAY && $urandom_range(0, 2 * fill_rate) == 0) begin
          beat_valid = 1;
          beat_good = $urandom_range(0, 7) != 0;
          beat_entry = 6'(e);
        end
        if (!install_done && entry_valid[e] && entry_arrived[e] && !entry_installed[e]
            && $urandom_range(0, fill_rate) == 0) begin
          install_done = 1;
          install_entry = 6'(e);
        end
        if (lookup_clear == 0 && entry_valid[e] && (entry_arrived[e] || entry_failed[e])
            && entry_waiting[4 * e +: 4] != 0 && $urandom_range(0, fill_rate) == 0) begin
          logic [3:0] slices = entry_waiting[4 * e +: 4];
          lookup_entry = 6'(e);
          lookup_clear = slices & -slices;
          more_waiting = ($urandom_range(0, 3) == 0) ? lookup_clear : 4'd0;
        end
      end
    end else begin
      if (request_beat >= 0) begin
        beat_valid = 1;
        beat_good = request_good;
        beat_entry = 6'(request_beat);
      end
      if (request_install >= 0) begin
        install_done = 1;
        install_entry = 6'(request_install);
      end
      if (request_clear >= 0) begin
        lookup_entry = 6'(request_clear);
        lookup_clear = request_slices;
      end
    end
    request_beat = -1;
    request_install = -1;
    request_clear = -1;
  endtask

  // check one cycle's outputs
  task automatic check();
    int expected_miss = stage[STAGES];

    // an allocation or a join of the cycle before has taken effect
    if (due_miss >= 0) begin
      int e = miss_entry[due_miss];
      int src = miss_src[due_miss];
      if (!entry_valid[e] || line_of(e) !== miss_line[due_miss] || !entry_waiting[4 * e + src])
        fail($sformatf("miss %0d: after its %s entry %0d is valid %b, line %h, waiting %b; expected valid, line %h, slice %0d waiting",
                       due_miss, outcome_name(miss_outcome[due_miss]), e, entry_valid[e], line_of(e),
                       entry_waiting[4 * e +: 4], miss_line[due_miss], src));
      due_miss = -1;
    end

    // busy while any stage holds a miss
    begin
      bit occupied = 0;
      for (int s = 1; s <= STAGES; s++)
        if (stage[s] >= 0)
          occupied = 1;
      if (busy !== occupied)
        fail($sformatf("busy %b with stages 1 to %0d holding misses %0d %0d %0d", busy, STAGES, stage[1],
                       stage[2], stage[STAGES]));
    end

    // one answer a cycle, for the miss in the last stage
    if (result_valid !== (advance && expected_miss >= 0)) begin
      fail($sformatf("result_valid %b with advance %b and miss %0d in stage %0d", result_valid, advance,
                     expected_miss, STAGES));
    end else if (result_valid) begin
      int id = expected_miss;
      int outcome;
      int e = result_entry;
      int other = open_with_line(miss_line[id], -1);

      if ((add_valid + alloc_valid + result_park) != 1)
        fail($sformatf("miss %0d: add_valid %b alloc_valid %b result_park %b", id, add_valid, alloc_valid,
                       result_park));
      outcome = add_valid ? JOIN : (alloc_valid ? ALLOCATE : PARK);
      if (result_slice !== 2'(miss_src[id]) || result_slot !== 5'(miss_slot[id]))
        fail($sformatf("miss %0d: answer for slice %0d slot %0d, expected slice %0d slot %0d", id, result_slice,
                       result_slot, miss_src[id], miss_slot[id]));
      miss_outcome[id] = outcome;
      miss_answered[id] = cycle;
      answers++;

      case (outcome)
        JOIN: begin
          joins++;
          miss_entry[id] = e;
          if (!entry_valid[e])
            fail($sformatf("miss %0d on line %h joins free entry %0d", id, miss_line[id], e));
          else if (line_of(e) !== miss_line[id])
            fail($sformatf("miss %0d on line %h joins entry %0d of line %h", id, miss_line[id], e, line_of(e)));
          else if (valid_before[e] && failed_before[e])
            fail($sformatf("miss %0d joins entry %0d, which had failed", id, e));
          if (cycle - allocated_at[e] <= 2)
            joins_in_flight++;
          due_miss = id;
        end
        ALLOCATE: begin
          allocations++;
          miss_entry[id] = e;
          if (entry_valid[e])
            fail($sformatf("miss %0d allocates entry %0d, which holds line %h", id, e, line_of(e)));
          if (alloc_line !== miss_line[id])
            fail($sformatf("miss %0d allocates for line %h, expected %h", id, alloc_line, miss_line[id]));
          if (other >= 0)
            fail($sformatf("miss %0d on line %h allocates entry %0d while entry %0d holds the line", id,
                           miss_line[id], e, other));
          due_miss = id;
        end
        default: begin
          parks++;
          if (other >= 0)
            fail($sformatf("miss %0d on line %h parks while entry %0d holds the line", id, miss_line[id], other));
          if ((valid_before | ({63'd0, alloc_before} << alloc_entry_before)) != '1)
            fail($sformatf("miss %0d parks with entries free in the cycle before (%h)", id,
                           ~(valid_before | ({63'd0, alloc_before} << alloc_entry_before))));
        end
      endcase
    end

    // one open entry for a line
    for (int e = 0; e < 64; e++)
      if (entry_open[e]) begin
        int other = open_with_line(line_of(e), e);
        if (other > e)
          fail($sformatf("entries %0d and %0d both open for line %h", e, other, line_of(e)));
      end

    // the oldest miss of a bank leaves when the stage takes it
    if (pop !== 0 && (!advance || (pop & (pop - 1)) != 0 || (pop & ~head_valid) != 0))
      fail($sformatf("pop %b with advance %b and heads %b", pop, advance, head_valid));
    if (advance && head_valid != 0 && pop == 0)
      fail($sformatf("no pop with advance and heads %b", head_valid));
  endtask

  task automatic update();
    int popped = -1;
    for (int b = 0; b < 4; b++)
      if (pop[b] && bank_queue[b].size() != 0) begin
        popped = bank_queue[b].pop_front();
        miss_popped[popped] = cycle;
        pops++;
      end
    if (advance) begin
      for (int s = STAGES; s > 1; s--)
        stage[s] = stage[s - 1];
      stage[1] = popped;
    end
    if (alloc_valid)
      allocated_at[result_entry] = cycle;
    valid_before = entry_valid;
    failed_before = entry_failed;
    alloc_before = alloc_valid;
    alloc_entry_before = result_entry;
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    drive();
    #1;
    check();
    update();
    if (cycle > 60000) begin
      fail("watchdog");
      finish();
    end
  endtask

  task automatic reset();
    @(negedge clk);
    rst_n = 0;
    advance = 0;
    head_valid = 0;
    for (int b = 0; b < 4; b++)
      bank_queue[b].delete();
    for (int s = 1; s <= STAGES; s++)
      stage[s] = -1;
    due_miss = -1;
    repeat (2) @(negedge clk);
    rst_n = 1;
    valid_before = 0;
    failed_before = 0;
    alloc_before = 0;
  endtask

  // until every queued miss is answered
  task automatic settle();
    int quiet = 0;
    while (quiet < STAGES + 2) begin
      bit idle = 1;
      step();
      for (int b = 0; b < 4; b++)
        if (bank_queue[b].size() != 0)
          idle = 0;
      for (int s = 1; s <= STAGES; s++)
        if (stage[s] >= 0)
          idle = 0;
      quiet = idle ? quiet + 1 : 0;
    end
  endtask

  // an entry's read, install and waiters, done one a cycle
  task automatic finish_entry(int e);
    request_beat = e;
    request_good = 1;
    step();
    request_install = e;
    step();
    for (int s = 0; s < 4; s++)
      if (entry_waiting[4 * e + s]) begin
        request_clear = e;
        request_slices = 4'd1 << s;
        step();
      end
    repeat (2) step();
    if (entry_valid[e])
      fail($sformatf("entry %0d still valid after its read, install and waiters", e));
  endtask

  function automatic logic [33:0] fresh_line(int bank);
    logic [33:0] line = {2'($urandom), 30'($urandom), 2'(bank)};
    return line;
  endfunction

  task automatic expect_outcomes(string what, int first, int count, int outcome0, int outcome1, int outcome2);
    int wanted [3] = '{outcome0, outcome1, outcome2};
    for (int k = 0; k < count; k++)
      if (miss_outcome[first + k] != wanted[k])
        fail($sformatf("%s: miss %0d answered %s (entry %0d), expected %s", what, k + 1,
                       outcome_name(miss_outcome[first + k]), miss_entry[first + k], outcome_name(wanted[k])));
  endtask

  task automatic expect_latency(string what, int id);
    if (miss_answered[id] - miss_popped[id] != STAGES)
      fail($sformatf("%s: answered %0d cycles after it left its queue, expected %0d", what,
                     miss_answered[id] - miss_popped[id], STAGES));
  endtask

  // misses on one line, spacing cycles apart
  task automatic same_line(int count, int spacing);
    string what = $sformatf("%0d misses on one line %0d cycles apart", count, spacing);
    logic [33:0] line = fresh_line($urandom_range(0, 3));
    int first = misses;
    for (int k = 0; k < count; k++) begin
      void'(miss(line, k, 3 + k));
      if (k < count - 1)
        repeat (spacing) step();
    end
    settle();
    expect_outcomes(what, first, count, ALLOCATE, JOIN, JOIN);
    for (int k = 1; k < count; k++)
      if (miss_entry[first + k] != miss_entry[first])
        fail($sformatf("%s: miss %0d on entry %0d, the first on %0d", what, k + 1, miss_entry[first + k],
                       miss_entry[first]));
    expect_latency(what, first);
    finish_entry(miss_entry[first]);
  endtask

  // misses on different lines one cycle apart, with some entries free
  task automatic different_lines(int count, int free_entries);
    string what = $sformatf("%0d misses on different lines with %0d entries free", count, free_entries);
    int first;
    int taken [$];
    logic [63:0] chosen = 0;

    reset();
    for (int e = 0; e < 64; e++)
      void'(miss(fresh_line(e % 4), e % 4, e % 25));
    settle();
    if (entry_valid != '1)
      fail($sformatf("%s: table not full after 64 misses (%h)", what, entry_valid));
    while ($countones(chosen) < free_entries)
      chosen[$urandom_range(0, 63)] = 1;
    for (int e = 0; e < 64; e++)
      if (chosen[e])
        finish_entry(e);
    repeat (3) step();

    first = misses;
    for (int k = 0; k < count; k++) begin
      void'(miss(fresh_line(1), k, 10 + k));
      if (k < count - 1)
        step();
    end
    settle();
    for (int k = 0; k < count; k++) begin
      int id = first + k;
      int wanted = (k < free_entries) ? ALLOCATE : PARK;
      if (miss_outcome[id] != wanted)
        fail($sformatf("%s: miss %0d answered %s, expected %s", what, k + 1, outcome_name(miss_outcome[id]),
                       outcome_name(wanted)));
      if (miss_outcome[id] == ALLOCATE) begin
        if (!chosen[miss_entry[id]])
          fail($sformatf("%s: miss %0d allocated entry %0d, which was not free", what, k + 1, miss_entry[id]));
        foreach (taken[t])
          if (taken[t] == miss_entry[id])
            fail($sformatf("%s: entry %0d allocated twice", what, miss_entry[id]));
        taken.push_back(miss_entry[id]);
      end
    end
  endtask

  task automatic request_free(int e, bit by_install);
    if (by_install) begin
      request_install = e;
    end else begin
      request_clear = e;
      request_slices = 4'b0010;
    end
  endtask

  // An entry whose last waiter is served, or whose install ends, so that it
  // would free in the given cycle counted from the stage that the miss on its
  // line is in; 0 is the cycle in which the miss leaves its queue.
  task automatic free_during_lookup(int free_cycle, bit by_install);
    string what = $sformatf("entry freeing in cycle %0d of a lookup (%s)", free_cycle,
                            by_install ? "install" : "last waiter");
    logic [33:0] line = fresh_line(2);
    int owner;
    int e;
    int id;

    owner = miss(line, 1, 7);
    settle();
    e = miss_entry[owner];
    request_beat = e;
    request_good = 1;
    step();
    if (by_install) begin
      request_clear = e;
      request_slices = 4'b0010;
      step();
    end else begin
      request_install = e;
      step();
    end
    step();

    // the request is made in the cycle before the entry would free
    if (free_cycle < 1) begin
      request_free(e, by_install);
      step();
      repeat (-free_cycle) step();
      id = miss(line, 3, 9);
    end else begin
      id = miss(line, 3, 9);
      repeat (free_cycle - 1) step();
      request_free(e, by_install);
    end
    settle();

    if (free_cycle >= 2 && free_cycle <= STAGES) begin
      if (miss_outcome[id] != JOIN || miss_entry[id] != e)
        fail($sformatf("%s: miss answered %s on entry %0d, expected join on entry %0d", what,
                       outcome_name(miss_outcome[id]), miss_entry[id], e));
    end
    if (miss_outcome[id] == JOIN)
      finish_entry(e);
    else if (miss_outcome[id] == ALLOCATE)
      finish_entry(miss_entry[id]);
  endtask

  task automatic finish();
    if (answers != pops)
      fail($sformatf("%0d misses left their queues, %0d answered", pops, answers));
    $display("misses %0d: %0d allocations, %0d joins (%0d on an allocation in flight), %0d parks", answers,
             allocations, joins, joins_in_flight, parks);
    if (failures == 0)
      $display("MISS CAM PASS");
    else
      $display("MISS CAM FAIL (%0d)", failures);
    $finish;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int e = 0; e < 64; e++)
      allocated_at[e] = -100;

    reset();
    repeat (2) step();

    // one miss alone
    begin
      int id;
      id = miss(fresh_line(0), 2, 5);
      settle();
      expect_outcomes("one miss", id, 1, ALLOCATE, NONE, NONE);
      expect_latency("one miss", id);
      finish_entry(miss_entry[id]);
    end

    for (int spacing = 1; spacing <= STAGES + 2; spacing++) begin
      same_line(2, spacing);
      same_line(3, spacing);
    end

    for (int free_cycle = -1; free_cycle <= STAGES + 1; free_cycle++) begin
      free_during_lookup(free_cycle, 0);
      free_during_lookup(free_cycle, 1);
    end

    for (int free_entries = 0; free_entries <= 3; free_entries++) begin
      different_lines(2, free_entries);
      different_lines(3, free_entries);
    end

    // random misses on a small set of lines, with the table filling up
    reset();
    random_fill = 1;
    random_advance = 1;
    begin
      logic [33:0] pool [160];
      foreach (pool[k])
        pool[k] = fresh_line(k % 4);
      for (int round = 0; round < 3000; round++) begin
        int burst;
        burst = ($urandom_range(0, 4) == 0) ? 2 : $urandom_range(0, 1);
        fill_rate = (round < 1500) ? 12 : 1;
        for (int k = 0; k < burst; k++)
          void'(miss(pool[$urandom_range(0, 159)], $urandom_range(0, 3), $urandom_range(0, 24)));
        step();
      end
    end
    random_advance = 0;
    settle();
    if (joins_in_flight == 0 || parks == 0)
      fail($sformatf("random run reached %0d joins on allocations in flight and %0d parks", joins_in_flight, parks));
    finish();
  end

endmodule
