`timescale 1ns/1ps

module node_addresser_tb;
  import bench_pkg::*;

  localparam int REPORT_LIMIT = 40;
  localparam int STALL_LIMIT = 6000;

  string test;
  real period_ns;
  logic clk = 0;
  logic reset_request = 1;
  logic rst_n = 0;
  logic [31:0] cycle = 0;
  int ticks = 0;
  int tick_limit = 100000;

  // block pins
  wire         disp_start_valid;
  wire         disp_start_ready;
  wire [9:0]   disp_start_ray;
  wire [6:0]   disp_start_treelet;
  wire [23:0]  disp_start_root;
  wire         disp_done_valid;
  wire         disp_done_ready;
  wire [9:0]   disp_done_ray;
  wire [1:0]   disp_done_status;

  wire [3:0]   bt_line_valid;
  wire [3:0]   bt_line_ready;
  wire [4:0]   bt_line_slot [4];
  wire [9:0]   bt_line_ray [4];
  wire [511:0] bt_line_data [4];
  wire [3:0]   bt_hit_valid;
  wire [3:0]   bt_hit_ready;
  wire [4:0]   bt_hit_slot [4];
  wire [7:0]   bt_hit_mask [4];
  wire [2:0]   bt_hit_key [4];
  wire [79:0]  bt_hit_node [4];

  wire [3:0]   prim_valid;
  wire [3:0]   prim_ready;
  wire [9:0]   prim_ray [4];
  wire [33:0]  prim_line [4];
  wire [1:0]   prim_count [4];

  wire         cfg_req;
  wire         cfg_write;
  wire [11:0]  cfg_addr;
  wire [31:0]  cfg_wdata;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;

  wire         axi_arvalid;
  wire         axi_arready;
  wire [5:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rvalid;
  wire         axi_rready;
  wire [5:0]   axi_rid;
  wire [511:0] axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rlast;

  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [40:0] scan_in = 0;
  wire  [40:0] scan_out;

  node_addresser dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_start_valid(disp_start_valid),
    .disp_start_ready(disp_start_ready),
    .disp_start_ray(disp_start_ray),
    .disp_start_treelet(disp_start_treelet),
    .disp_start_root(disp_start_root),
    .disp_done_valid(disp_done_valid),
    .disp_done_ready(disp_done_ready),
    .disp_done_ray(disp_done_ray),
    .disp_done_status(disp_done_status),
    .bt0_line_valid(bt_line_valid[0]),
    .bt0_line_ready(bt_line_ready[0]),
    .bt0_line_slot(bt_line_slot[0]),
    .bt0_line_ray(bt_line_ray[0]),
    .bt0_line_data(bt_line_data[0]),
    .bt0_hit_valid(bt_hit_valid[0]),
    .bt0_hit_ready(bt_hit_ready[0]),
    .bt0_hit_slot(bt_hit_slot[0]),
    .bt0_hit_mask(bt_hit_mask[0]),
    .bt0_hit_key(bt_hit_key[0]),
    .bt0_hit_node(bt_hit_node[0]),
    .bt1_line_valid(bt_line_valid[1]),
    .bt1_line_ready(bt_line_ready[1]),
    .bt1_line_slot(bt_line_slot[1]),
    .bt1_line_ray(bt_line_ray[1]),
    .bt1_line_data(bt_line_data[1]),
    .bt1_hit_valid(bt_hit_valid[1]),
    .bt1_hit_ready(bt_hit_ready[1]),
    .bt1_hit_slot(bt_hit_slot[1]),
    .bt1_hit_mask(bt_hit_mask[1]),
    .bt1_hit_key(bt_hit_key[1]),
    .bt1_hit_node(bt_hit_node[1]),
    .bt2_line_valid(bt_line_valid[2]),
    .bt2_line_ready(bt_line_ready[2]),
    .bt2_line_slot(bt_line_slot[2]),
    .bt2_line_ray(bt_line_ray[2]),
    .bt2_line_data(bt_line_data[2]),
    .bt2_hit_valid(bt_hit_valid[2]),
    .bt2_hit_ready(bt_hit_ready[2]),
    .bt2_hit_slot(bt_hit_slot[2]),
    .bt2_hit_mask(bt_hit_mask[2]),
    .bt2_hit_key(bt_hit_key[2]),
    .bt2_hit_node(bt_hit_node[2]),
    .bt3_line_valid(bt_line_valid[3]),
    .bt3_line_ready(bt_line_ready[3]),
    .bt3_line_slot(bt_line_slot[3]),
    .bt3_line_ray(bt_line_ray[3]),
    .bt3_line_data(bt_line_data[3]),
    .bt3_hit_valid(bt_hit_valid[3]),
    .bt3_hit_ready(bt_hit_ready[3]),
    .bt3_hit_slot(bt_hit_slot[3]),
    .bt3_hit_mask(bt_hit_mask[3]),
    .bt3_hit_key(bt_hit_key[3]),
    .bt3_hit_node(bt_hit_node[3]),
    .prim0_valid(prim_valid[0]),
    .prim0_ready(prim_ready[0]),
    .prim0_ray(prim_ray[0]),
    .prim0_line(prim_line[0]),
    .prim0_count(prim_count[0]),
    .prim1_valid(prim_valid[1]),
    .prim1_ready(prim_ready[1]),
    .prim1_ray(prim_ray[1]),
    .prim1_line(prim_line[1]),
    .prim1_count(prim_count[1]),
    .prim2_valid(prim_valid[2]),
    .prim2_ready(prim_ready[2]),
    .prim2_ray(prim_ray[2]),
    .prim2_line(prim_line[2]),
    .prim2_count(prim_count[2]),
    .prim3_valid(prim_valid[3]),
    .prim3_ready(prim_ready[3]),
    .prim3_ray(prim_ray[3]),
    .prim3_line(prim_line[3]),
    .prim3_count(prim_count[3]),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // partner settings, chosen per run
  int line_credits = 16;
  int line_credit_delay = 0;
  int leaf_credits = 8;
  int leaf_credit_delay = 0;
  int done_credits = 4;
  int done_credit_delay = 0;
  int latency_min = 0;
  int latency_max = 0;
  logic reorder = 0;
  int accept_percent = 100;
  int beat_gap = 0;
  logic hold = 0;
  logic leaf_hold = 0;
  logic loop = 0;

  wire [31:0] partner_errors [11];
  int memory_outstanding;

  dispatcher disp (
    .clk(clk), .rst_n(rst_n), .cycle(cycle),
    .done_credits(done_credits), .credit_delay(done_credit_delay), .seed(seed_of(test, 1)), .hold(hold),
    .start_valid(disp_start_valid), .start_ready(disp_start_ready), .start_ray(disp_start_ray),
    .start_treelet(disp_start_treelet), .start_root(disp_start_root),
    .done_valid(disp_done_valid), .done_ready(disp_done_ready), .done_ray(disp_done_ray),
    .errors(partner_errors[0])
  );

  axi_memory memory (
    .clk(clk), .rst_n(rst_n), .cycle(cycle),
    .latency_min(latency_min), .latency_max(latency_max), .reorder(reorder),
    .accept_percent(accept_percent), .beat_gap(beat_gap), .seed(seed_of(test, 2)),
    .arvalid(axi_arvalid), .arready(axi_arready), .arid(axi_arid), .araddr(axi_araddr),
    .arlen(axi_arlen), .arsize(axi_arsize), .arburst(axi_arburst),
    .rvalid(axi_rvalid), .rready(axi_rready), .rid(axi_rid), .rdata(axi_rdata),
    .rresp(axi_rresp), .rlast(axi_rlast),
    .outstanding(memory_outstanding), .errors(partner_errors[1])
  );

  register_master regs (
    .clk(clk), .rst_n(rst_n), .cycle(cycle),
    .req(cfg_req), .write(cfg_write), .address(cfg_addr), .write_data(cfg_wdata),
    .ack(cfg_ack), .read_data(cfg_rdata), .errors(partner_errors[2])
  );

  for (genvar n = 0; n < SLICES; n++) begin : partner
    box_test_unit box (
      .clk(clk), .rst_n(rst_n), .cycle(cycle), .number(n),
      .line_credits(line_credits), .credit_delay(line_credit_delay), .seed(seed_of(test, 3 + n)),
      .loop(loop),
      .line_valid(bt_line_valid[n]), .line_ready(bt_line_ready[n]), .line_slot(bt_line_slot[n]),
      .line_ray(bt_line_ray[n]), .line_data(bt_line_data[n]),
      .hit_valid(bt_hit_valid[n]), .hit_ready(bt_hit_ready[n]), .hit_slot(bt_hit_slot[n]),
      .hit_mask(bt_hit_mask[n]), .hit_key(bt_hit_key[n]), .hit_node(bt_hit_node[n]),
      .errors(partner_errors[3 + n])
    );
    primitive_unit prim (
      .clk(clk), .rst_n(rst_n), .cycle(cycle), .number(n),
      .leaf_credits(leaf_credits), .credit_delay(leaf_credit_delay), .seed(seed_of(test, 7 + n)),
      .hold(leaf_hold), .leaf_valid(prim_valid[n]), .leaf_ready(prim_ready[n]), .leaf_ray(prim_ray[n]),
      .errors(partner_errors[7 + n])
    );
  end

  // clock and reset
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1;
      #(high) clk = 0;
    end
  end

  always @(posedge clk) begin
    ticks <= ticks + 1;
    rst_n <= !reset_request;
    cycle <= reset_request ? 0 : cycle + 1;
  end

  // test data from the reference model
  logic [79:0] image_words [2 * IMAGE_LINES];
  logic [33:0] setup [8];
  logic [63:0] treelet_words [MAX_PHASES * 128];
  logic [31:0] job_words [MAX_JOBS * JOB_FIELDS];
  logic [33:0] node_words [MAX_NODES];
  logic [33:0] leaf_words [2 * MAX_LEAVES];
  logic [31:0] phase_words [2 * MAX_PHASES];
  logic [15:0] read_words [3 * MAX_READS];
  logic [33:0] image_base;
  int image_size;

  localparam int RAY = 0;
  localparam int TREELET = 1;
  localparam int ROOT = 2;
  localparam int STATUS_BITS = 3;
  localparam int OVERFLOW_COUNT = 4;
  localparam int ERROR_ENTRY = 5;
  localparam int NODE_FIRST = 6;
  localparam int NODE_COUNT = 7;
  localparam int LEAF_FIRST = 8;
  localparam int LEAF_COUNT = 9;
  localparam int PHASE = 10;
  localparam int DELAY = 11;

  function automatic int field(int job, int which);
    return int'(job_words[job * JOB_FIELDS + which]);
  endfunction

  function automatic int index_of(logic [33:0] line);
    logic [33:0] offset;
    offset = line - image_base;
    return (offset < image_size) ? int'(offset) : -1;
  endfunction

  function automatic logic [511:0] expected_data(logic [33:0] line);
    int index;
    index = index_of(line);
    if (index < 0)
      return '0;
    return node_line(image_words[2 * index], image_words[2 * index + 1][48:0]);
  endfunction

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("BENCH FAIL %s cycle %0d (%0.1f ns): %s", test, cycle, $realtime, message);
  endfunction

  function automatic int total_failures();
    int total;
    total = failures;
    foreach (partner_errors[i])
      total += int'(partner_errors[i]);
    return total;
  endfunction

  // ray tracking
  localparam int WAITING = 0;
  localparam int STARTED = 1;
  localparam int FINISHED = 2;
  localparam int ABANDONED = 3;

  int job_state [MAX_JOBS];
  int job_lines [MAX_JOBS];
  int job_leaves [MAX_JOBS];
  int job_port [MAX_JOBS];
  int job_slot [MAX_JOBS];
  int job_started [MAX_JOBS];
  int job_last_hit [MAX_JOBS];
  int job_last_leaf [MAX_JOBS];
  int ray_job [1024];
  int slot_job [SLICES][RAYS];
  int pushed [MAX_JOBS];
  int pushed_count;
  int started_count;
  int finished_count;
  int abandoned_count;

  // observed traffic
  int lines_seen = 0;
  int leaves_seen = 0;
  int reads_seen = 0;
  int beats_seen = 0;
  int error_beats_seen = 0;
  int last_progress = 0;
  int read_count [IMAGE_LINES];
  int read_order [IMAGE_LINES];

  // counters expected since reset or clear
  int expect_lines;
  int expect_done;
  int expect_overflows;
  int expect_axi_error_rays;
  int base_reads;
  int base_error_beats;

  // measurement window
  bit in_window = 0;
  int window_hit_to_line = 0;
  int window_slow = 0;
  int window_dones = 0;
  int window_in_flight_min = 0;
  int window_r_stalls = 0;
  int window_r_idle = 0;
  int window_r_ready = 0;
  int window_r_starved = 0;
  int window_beats = 0;
  int window_reads = 0;
  real window_toggle = 0.0;

  // Bank reads are placed by what leaves the pins. A node line was read from
  // its bank 4 cycles before it leaves (a delivered line stands for its
  // install's tag read), and an AR for a lookup that missed 5 cycles before.
  localparam int LINE_READ_LAG = 4;
  localparam int AR_READ_LAG = 5;
  localparam int WINDOW_LIMIT = 4096;
  bit marking = 0;
  int window_first = 0;
  bit bank_read [SLICES][WINDOW_LIMIT];
  logic [511:0] last_line [SLICES];
  bit line_seen [SLICES];
  int line_pairs [SLICES];
  int line_complements [SLICES];
  int first_start_credit = 0;
  int last_start_credit = 0;
  int start_credits_seen = 0;
  int enable_raised = -1;
  logic request_before = 0;
  int low_cycles = 0;
  bit x_armed = 0;

  function automatic void forget_rays();
    for (int job = 0; job < MAX_JOBS; job++) begin
      if (job_state[job] == STARTED) begin
        job_state[job] = ABANDONED;
        abandoned_count++;
      end
    end
    foreach (ray_job[i])
      ray_job[i] = -1;
    foreach (slot_job[s, r])
      slot_job[s][r] = -1;
    pushed_count = started_count;
  endfunction

  function automatic void clear_expectations();
    expect_lines = 0;
    expect_done = 0;
    expect_overflows = 0;
    expect_axi_error_rays = 0;
    base_reads = reads_seen;
    base_error_beats = error_beats_seen;
  endfunction

  function automatic void clear_reads();
    foreach (read_count[i]) begin
      read_count[i] = 0;
      read_order[i] = -1;
    end
  endfunction

  function automatic string describe(logic [511:0] data);
    return $sformatf("line %h (header %h, mask %h)", data[121:88], data[79:0], data[87:80]);
  endfunction

  function automatic void mark_read(logic [1:0] bank, int at);
    if (marking && at >= window_first && at < window_first + WINDOW_LIMIT)
      bank_read[bank][at - window_first] = 1;
  endfunction

  function automatic int in_flight();
    return started_count - finished_count - abandoned_count;
  endfunction

  // scoreboard
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      forget_rays();
      first_start_credit = 0;
    end else begin

      // ray starts on the dispatcher pins
      if (disp_start_valid === 1'b1) begin
        int job;
        last_progress = ticks;
        if (started_count >= pushed_count) begin
          fail("a ray start that the testbench did not queue");
        end else begin
          job = pushed[started_count];
          started_count++;
          if (ray_job[disp_start_ray] >= 0)
            fail($sformatf("testbench reuses ray %0d while it is in flight", disp_start_ray));
          ray_job[disp_start_ray] = job;
          job_state[job] = STARTED;
          job_started[job] = cycle;
        end
      end

      // hit results on the box-test pins
      for (int n = 0; n < SLICES; n++) begin
        if (bt_hit_valid[n] === 1'b1 && slot_job[n][bt_hit_slot[n]] >= 0)
          job_last_hit[slot_job[n][bt_hit_slot[n]]] = cycle;
      end

      // node lines
      for (int n = 0; n < SLICES; n++) begin
        if (bt_line_valid[n] === 1'b1) begin
          int job;
          int ray;
          int slot;
          ray = bt_line_ray[n];
          slot = bt_line_slot[n];
          job = ray_job[ray];
          lines_seen++;
          last_progress = ticks;
          if (in_window && line_seen[n]) begin
            line_pairs[n]++;
            if (bt_line_data[n] === ~last_line[n])
              line_complements[n]++;
          end
          last_line[n] = bt_line_data[n];
          line_seen[n] = 1;
          if (slot >= RAYS) begin
            fail($sformatf("bt%0d: node line for ray %0d in slot %0d, beyond the slice's %0d slots",
                           n, ray, slot, RAYS));
          end else if (job < 0) begin
            fail($sformatf("bt%0d slot %0d: node line for ray %0d, which is not in flight, %s",
                           n, slot, ray, describe(bt_line_data[n])));
          end else begin
            if (job_port[job] < 0) begin
              if (slot_job[n][slot] >= 0)
                fail($sformatf("bt%0d slot %0d: ray %0d takes the slot of ray %0d, still in flight",
                               n, slot, ray, field(slot_job[n][slot], RAY)));
              job_port[job] = n;
              job_slot[job] = slot;
              slot_job[n][slot] = job;
            end else if (job_port[job] != n || job_slot[job] != slot) begin
              fail($sformatf("ray %0d moved from bt%0d slot %0d to bt%0d slot %0d",
                             ray, job_port[job], job_slot[job], n, slot));
            end
            if (job_lines[job] >= field(job, NODE_COUNT)) begin
              fail($sformatf("ray %0d: node line %0d, beyond the %0d expected, %s",
                             ray, job_lines[job] + 1, field(job, NODE_COUNT), describe(bt_line_data[n])));
            end else begin
              logic [33:0] line;
              line = node_words[field(job, NODE_FIRST) + job_lines[job]];
              mark_read(line[1:0], int'(cycle) - LINE_READ_LAG);
              if (bt_line_data[n] !== expected_data(line))
                fail($sformatf("ray %0d node line %0d of %0d on bt%0d: expected line %h, seen %s",
                               ray, job_lines[job] + 1, field(job, NODE_COUNT), n, line,
                               describe(bt_line_data[n])));
            end
            job_lines[job]++;
            if (job_last_hit[job] >= 0) begin
              if (in_window && int'(cycle) - job_last_hit[job] > 12) begin
                if (window_slow < 3)
                  $display("hit-to-line: ray %0d on bt%0d, hit result in cycle %0d, next line in cycle %0d",
                           ray, n, job_last_hit[job], cycle);
                window_slow++;
              end
              if (in_window && int'(cycle) - job_last_hit[job] > window_hit_to_line)
                window_hit_to_line = int'(cycle) - job_last_hit[job];
              job_last_hit[job] = -1;
            end
          end
        end
      end

      // leaf requests
      for (int n = 0; n < SLICES; n++) begin
        if (prim_valid[n] === 1'b1) begin
          int job;
          int ray;
          ray = prim_ray[n];
          job = ray_job[ray];
          leaves_seen++;
          last_progress = ticks;
          if (job < 0) begin
            fail($sformatf("prim%0d: leaf request for ray %0d, which is not in flight", n, ray));
          end else begin
            if (job_port[job] >= 0 && job_port[job] != n)
              fail($sformatf("ray %0d: leaf request on prim%0d, its node lines on bt%0d", ray, n, job_port[job]));
            if (job_leaves[job] >= field(job, LEAF_COUNT)) begin
              fail($sformatf("ray %0d: leaf request %0d (line %h, %0d lines), beyond the %0d expected",
                             ray, job_leaves[job] + 1, prim_line[n], prim_count[n], field(job, LEAF_COUNT)));
            end else begin
              int entry;
              entry = 2 * (field(job, LEAF_FIRST) + job_leaves[job]);
              if (prim_line[n] !== leaf_words[entry + 1] || prim_count[n] !== leaf_words[entry][1:0])
                fail($sformatf("ray %0d leaf request %0d of %0d: expected line %h count %0d, seen line %h count %0d",
                               ray, job_leaves[job] + 1, field(job, LEAF_COUNT), leaf_words[entry + 1],
                               leaf_words[entry][1:0], prim_line[n], prim_count[n]));
            end
            job_leaves[job]++;
            job_last_leaf[job] = cycle;
          end
        end
      end

      // done records
      if (disp_done_valid === 1'b1) begin
        int job;
        int ray;
        ray = disp_done_ray;
        job = ray_job[ray];
        last_progress = ticks;
        if (job < 0) begin
          fail($sformatf("done record for ray %0d, which is not in flight", ray));
        end else begin
          if (disp_done_status !== field(job, STATUS_BITS))
            fail($sformatf("ray %0d done with status %b, expected %b", ray, disp_done_status, 2'(field(job, STATUS_BITS))));
          if (job_lines[job] != field(job, NODE_COUNT))
            fail($sformatf("ray %0d done after %0d node lines, expected %0d", ray, job_lines[job], field(job, NODE_COUNT)));
          if (job_leaves[job] != field(job, LEAF_COUNT))
            fail($sformatf("ray %0d done after %0d leaf requests, expected %0d", ray, job_leaves[job], field(job, LEAF_COUNT)));
          else if (job_leaves[job] > 0 && job_last_leaf[job] >= int'(cycle))
            fail($sformatf("ray %0d done in the cycle of its last leaf request", ray));
          job_state[job] = FINISHED;
          finished_count++;
          ray_job[ray] = -1;
          if (job_port[job] >= 0)
            slot_job[job_port[job]][job_slot[job]] = -1;
          expect_lines += field(job, NODE_COUNT);
          expect_done++;
          expect_overflows += field(job, OVERFLOW_COUNT);
          if (field(job, ERROR_ENTRY) != 0)
            expect_axi_error_rays++;
          if (in_window)
            window_dones++;
        end
      end

      // memory traffic
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        int index;
        index = index_of(axi_araddr[39:6]);
        reads_seen++;
        last_progress = ticks;
        mark_read(axi_araddr[7:6], int'(cycle) - AR_READ_LAG);
        if (index < 0) begin
          fail($sformatf("read of line %h, outside the BVH image", axi_araddr[39:6]));
        end else begin
          read_count[index]++;
          if (read_order[index] < 0)
            read_order[index] = reads_seen;
        end
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        beats_seen++;
        last_progress = ticks;
        if (axi_rresp[1])
          error_beats_seen++;
      end

      if (in_window && in_flight() < window_in_flight_min)
        window_in_flight_min = in_flight();
      if (in_window && axi_rvalid === 1'b1 && axi_rready !== 1'b1)
        window_r_stalls++;
      if (in_window && axi_rvalid !== 1'b1)
        window_r_idle++;
      if (in_window && axi_rready === 1'b1)
        window_r_ready++;
      if (in_window && axi_rvalid === 1'b1 && axi_rready === 1'b1)
        window_beats++;
    end
  end

  // credit and reset rules at the pins
  localparam int CONTROLS = 17;

  int unknown_count [CONTROLS] = '{default: 0};
  int unknown_first [CONTROLS] = '{default: 0};
  int unknown_last [CONTROLS] = '{default: 0};
  int armed_cycles = 0;

  function automatic string control_name(int which);
    string names [5] = '{"disp_start_ready", "disp_done_valid", "cfg_ack", "axi_arvalid", "axi_rready"};
    string kinds [3] = '{"line_valid", "hit_ready", "valid"};
    if (which < 5)
      return names[which];
    return $sformatf("%s%0d_%s", (which - 5) % 3 == 2 ? "prim" : "bt", (which - 5) / 3, kinds[(which - 5) % 3]);
  endfunction

  function automatic logic control_value(int which);
    case (which)
      0: return disp_start_ready;
      1: return disp_done_valid;
      2: return cfg_ack;
      3: return axi_arvalid;
      4: return axi_rready;
      default: begin
        int n;
        n = (which - 5) / 3;
        case ((which - 5) % 3)
          0: return bt_line_valid[n];
          1: return bt_hit_ready[n];
          default: return prim_valid[n];
        endcase
      end
    endcase
  endfunction

  function automatic void report_unknowns();
    for (int which = 0; which < CONTROLS; which++)
      if (unknown_count[which] > 0)
        fail($sformatf("%s unknown in %0d cycles, the first %0d and the last %0d cycles after the block's reset had acted",
                       control_name(which), unknown_count[which], unknown_first[which], unknown_last[which]));
  endfunction

  always @(posedge clk) begin
    if (x_armed) begin
      armed_cycles++;
      for (int which = 0; which < CONTROLS; which++) begin
        logic value;
        value = control_value(which);
        if (!(value === 1'b0 || value === 1'b1)) begin
          if (unknown_count[which] == 0)
            unknown_first[which] = armed_cycles;
          unknown_last[which] = armed_cycles;
          unknown_count[which]++;
        end
      end
    end
    // Outputs are defined from the fifth cycle of rst_n low, once the
    // slices' reset, 4 cycles behind the pin, has acted.
    if (rst_n === 1'b0 && low_cycles >= 4)
      x_armed <= 1;

    // The block's reset lags the pin by up to 4 cycles, so a grant in the
    // first 4 cycles of rst_n low is only noted. The partners grant from
    // cycle 17, and the block from cycle 18.
    if (cycle < 18) begin
      if (disp_start_ready === 1'b1)
        credit_in_reset("disp_start_ready");
      for (int n = 0; n < SLICES; n++)
        if (bt_hit_ready[n] === 1'b1)
          credit_in_reset($sformatf("bt%0d_hit_ready", n));
    end
    low_cycles <= (rst_n === 1'b0) ? low_cycles + 1 : 0;

    // first CONTROL write of bit 0 after each reset, raised at the pins
    if (rst_n !== 1'b1) begin
      enable_raised = -1;
      start_credits_seen = 0;
      last_start_credit = 0;
    end else if (cfg_req === 1'b1 && !request_before && cfg_write === 1'b1 && cfg_addr[11:2] == 10'd0
                 && cfg_wdata[0] === 1'b1 && enable_raised < 0) begin
      enable_raised = cycle;
    end
    request_before = (rst_n === 1'b1) && (cfg_req === 1'b1);

    if (disp_start_ready === 1'b1 && rst_n === 1'b1) begin
      if (cycle < 129)
        fail("ray-start credit before a 128-cycle invalidate sweep can have ended");
      if (enable_raised < 0)
        fail("ray-start credit before CONTROL bit 0 was written after the reset");
      else if (cycle < enable_raised + 3)
        fail($sformatf("ray-start credit before the cfg_ack of the CONTROL write raised in cycle %0d", enable_raised));
      if (first_start_credit == 0)
        first_start_credit = cycle;
      last_start_credit = cycle;
      start_credits_seen++;
    end
  end

  function automatic void credit_in_reset(string name);
    if (rst_n !== 1'b0)
      fail($sformatf("%s high in cycle %0d, before cycle 18", name, cycle));
    else if (low_cycles < 4)
      $display("note: %s high in cycle %0d of rst_n low", name, low_cycles + 1);
    else
      fail($sformatf("%s high in cycle %0d of rst_n low", name, low_cycles + 1));
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (ticks == tick_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", tick_limit));
      report_unfinished();
      finish_run();
    end
    if (in_flight() > 0 && ticks - last_progress == STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d rays in flight", STALL_LIMIT, in_flight()));
      report_unfinished();
      finish_run();
    end
  end

  function automatic void report_unfinished();
    int shown;
    shown = 0;
    for (int job = 0; job < MAX_JOBS; job++) begin
      if (job_state[job] == STARTED && shown < 20) begin
        $display("  unfinished: ray %0d started in cycle %0d, %0d of %0d node lines, %0d of %0d leaf requests, bt%0d slot %0d",
                 field(job, RAY), job_started[job], job_lines[job], field(job, NODE_COUNT),
                 job_leaves[job], field(job, LEAF_COUNT), job_port[job], job_slot[job]);
        shown++;
      end
    end
  endfunction

  function automatic void finish_run();
    int total;
    report_unknowns();
    total = total_failures();
    $display("%s: %0d cycles, %0d rays finished, %0d node lines, %0d leaf requests, %0d reads, %0d failures",
             test, ticks, finished_count, lines_seen, leaves_seen, reads_seen, total);
    $display("FIGURE cycles %0d", ticks);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", total);
    $finish;
  endfunction

  // register access
  logic [63:0] table_word [128];
  bit table_known [128] = '{default: 0};

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    regs.read(address, data);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    regs.write_register(address, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    regs.read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Software loads the treelet table before it lets rays start, so the
  // first load after each reset ends with the enable.
  bit starts_enabled = 0;

  task automatic program_table(input int phase);
    for (int treelet = 0; treelet < 128; treelet++) begin
      logic [63:0] word;
      word = treelet_words[phase * 128 + treelet];
      if (!table_known[treelet] || table_word[treelet] !== word) begin
        if (word[63])
          write_register(TREELET_LO + 12'(8 * treelet), word[31:0]);
        write_register(TREELET_HI + 12'(8 * treelet), word[63:32]);
        table_word[treelet] = word;
        table_known[treelet] = 1;
      end
    end
    if (!starts_enabled)
      enable_starts();
  endtask

  // ray-start enable
  task automatic enable_starts();
    logic [31:0] data;
    int raised, acked;
    regs.access(1, CONTROL, 32'h1, data, raised, acked);
    starts_enabled = 1;
    expect_start_grants(raised + 3, $sformatf("CONTROL write raised in cycle %0d", raised));
  endtask

  // With no ray queued, the block grants its 4 start credits in the 4 cycles
  // from the first one and no more.
  task automatic expect_start_grants(input int first, input string after);
    while (int'(cycle) < first + 2 * START_CREDITS)
      @(negedge clk);
    if (start_credits_seen == 0) begin
      fail($sformatf("no ray-start credit by cycle %0d after the %s, expected the first in cycle %0d",
                     cycle, after, first));
    end else begin
      $display("%s: %0d ray-start credits in cycles %0d to %0d after the %s", test, start_credits_seen,
               first_start_credit, last_start_credit, after);
      if (first_start_credit != first || last_start_credit != first + START_CREDITS - 1
          || start_credits_seen != START_CREDITS)
        fail($sformatf("%0d ray-start credits in cycles %0d to %0d after the %s, expected %0d in cycles %0d to %0d",
                       start_credits_seen, first_start_credit, last_start_credit, after, START_CREDITS,
                       first, first + START_CREDITS - 1));
    end
  endtask

  // reset with the partners, and an access raised in cycle 1 if asked for
  task automatic reset_block(input bit access_in_cycle_one, input bit is_write, input logic [11:0] address,
                             input logic [31:0] value);
    logic [31:0] data;
    int raised, acked;
    @(negedge clk);
    reset_request = 1;
    repeat (10) @(negedge clk);
    reset_request = 0;
    @(negedge clk);
    foreach (table_known[i])
      table_known[i] = 0;
    starts_enabled = 0;
    clear_expectations();
    if (access_in_cycle_one) begin
      regs.access(is_write, address, value, data, raised, acked);
      if (raised != 1)
        fail($sformatf("testbench raised the first access in cycle %0d, not cycle 1", raised));
      if (!is_write && data !== value)
        fail($sformatf("read of register %h raised in cycle 1 returns %h, expected %h", address, data, value));
    end
  endtask

  task automatic wait_for_sweep();
    logic [31:0] data;
    int raised, acked;
    int sweep_seen_raised;
    sweep_seen_raised = -1;
    do begin
      regs.access(0, STATUS, 0, data, raised, acked);
      if (data[16] === 1'b1)
        sweep_seen_raised = raised;
    end while (data[16] !== 1'b0 && cycle < 2000);
    if (data[16] !== 1'b0)
      fail("STATUS bit 16 still set 2000 cycles after reset");
    if (sweep_seen_raised < 0)
      fail("STATUS never showed the reset sweep in progress");
    repeat (20) @(negedge clk);
    if (first_start_credit != 0 && first_start_credit <= sweep_seen_raised)
      fail($sformatf("ray-start credit in cycle %0d, but a STATUS read raised in cycle %0d shows the sweep in progress",
                     first_start_credit, sweep_seen_raised));
  endtask

  task automatic expect_reset_values();
    expect_register(CONTROL, 32'h0, "after reset");
    expect_register(STATUS, 32'h0, "after the reset sweep");
    expect_register(REVISION, RELEASE_REVISION, "after reset");
    for (logic [11:0] address = LINES; address <= DONE; address += 4)
      expect_register(address, 32'h0, "counter after reset");
  endtask

  // rays
  function automatic void push_job(int job);
    disp.enqueue(field(job, RAY), field(job, TREELET), field(job, ROOT), field(job, DELAY));
    pushed[pushed_count] = job;
    pushed_count++;
  endfunction

  function automatic void push_phase(int phase);
    for (int job = int'(phase_words[2 * phase]); job < int'(phase_words[2 * phase] + phase_words[2 * phase + 1]); job++)
      push_job(job);
  endfunction

  function automatic int outstanding();
    return in_flight() + (hold ? 0 : pushed_count - started_count);
  endfunction

  int status_entries_max = 0;
  bit status_park_seen = 0;
  bit status_sweep_seen = 0;

  task automatic poll_status();
    logic [31:0] data;
    read_register(STATUS, data);
    if (data[6:0] > 7'd64)
      fail($sformatf("STATUS shows %0d fill entries in use", data[6:0]));
    if (data[15:8] > 8'(4 * RAYS + START_CREDITS))
      fail($sformatf("STATUS shows %0d rays in flight", data[15:8]));
    if (data[6:0] > status_entries_max)
      status_entries_max = data[6:0];
    if (data[17])
      status_park_seen = 1;
    if (data[16])
      status_sweep_seen = 1;
  endtask

  task automatic wait_rays();
    while (outstanding() > 0) begin
      poll_status();
      repeat (24) @(negedge clk);
    end
  endtask

  task automatic check_counters(input string where);
    logic [31:0] lines, hits, misses, merges, parks, overflows, errors, done, status;
    int reads;
    repeat (60) @(negedge clk);
    read_register(LINES, lines);
    read_register(HITS, hits);
    read_register(MISSES, misses);
    read_register(MERGES, merges);
    read_register(PARKS, parks);
    read_register(OVERFLOWS, overflows);
    read_register(ERRORS, errors);
    read_register(DONE, done);
    read_register(STATUS, status);
    reads = reads_seen - base_reads;
    $display("%s %s: LINES %0d HITS %0d MISSES %0d MERGES %0d PARKS %0d OVERFLOWS %0d ERRORS %0d DONE %0d, %0d reads",
             test, where, lines, hits, misses, merges, parks, overflows, errors, done, reads);
    if (lines != expect_lines)
      fail($sformatf("%s: LINES reads %0d, expected %0d", where, lines, expect_lines));
    if (done != expect_done)
      fail($sformatf("%s: DONE reads %0d, expected %0d", where, done, expect_done));
    if (overflows != expect_overflows)
      fail($sformatf("%s: OVERFLOWS reads %0d, expected %0d", where, overflows, expect_overflows));
    if (errors != error_beats_seen - base_error_beats)
      fail($sformatf("%s: ERRORS reads %0d, but %0d error responses were sent", where, errors,
                     error_beats_seen - base_error_beats));
    if (longint'(hits) + misses < longint'(lines))
      fail($sformatf("%s: HITS + MISSES = %0d, below LINES %0d", where, longint'(hits) + misses, lines));
    if (longint'(misses) != longint'(reads) + merges + parks)
      fail($sformatf("%s: MISSES %0d differs from reads %0d + MERGES %0d + PARKS %0d", where, misses, reads, merges, parks));
    if (longint'(hits) + misses - parks != longint'(lines) + expect_axi_error_rays)
      fail($sformatf("%s: HITS + MISSES - PARKS = %0d, expected LINES + rays ended by AXI errors = %0d",
                     where, longint'(hits) + misses - parks, longint'(lines) + expect_axi_error_rays));
    if (status !== 32'h0)
      fail($sformatf("%s: STATUS reads %h when idle, expected 0", where, status));
  endtask

  task automatic run_phase(input int phase, input string where);
    program_table(phase);
    clear_reads();
    push_phase(phase);
    wait_rays();
    check_reads(phase, where);
    check_counters(where);
  endtask

  // reads that the model expects of a phase, where it can know them
  function automatic void check_reads(int phase, string where);
    for (int row = 0; row < int'(setup[7]); row++) begin
      int index;
      if (int'(read_words[3 * row]) != phase)
        continue;
      index = int'(read_words[3 * row + 1]);
      if (read_count[index] != int'(read_words[3 * row + 2]))
        fail($sformatf("%s: line %h read %0d times, expected %0d", where, image_base + 34'(index),
                       read_count[index], read_words[3 * row + 2]));
    end
  endfunction

  function automatic logic [33:0] root_line(int job);
    return table_word[field(job, TREELET)][33:0] + 34'(field(job, ROOT));
  endfunction

  function automatic bit phase_finished(int phase);
    for (int job = phase_first(phase); job < phase_first(phase) + phase_jobs(phase); job++)
      if (job_state[job] != FINISHED)
        return 0;
    return 1;
  endfunction

  // Every ray of the phase is in flight at once, so each slice must hold
  // exactly RAYS of them.
  function automatic void check_spread(int phase, string where);
    int held [SLICES];
    foreach (held[n])
      held[n] = 0;
    for (int job = phase_first(phase); job < phase_first(phase) + phase_jobs(phase); job++)
      if (job_port[job] >= 0)
        held[job_port[job]]++;
    foreach (held[n])
      if (held[n] != RAYS)
        fail($sformatf("%s: bt%0d carried %0d of the rays, expected %0d", where, n, held[n], RAYS));
  endfunction

  function automatic int phase_first(int phase);
    return int'(phase_words[2 * phase]);
  endfunction

  function automatic int phase_jobs(int phase);
    return int'(phase_words[2 * phase + 1]);
  endfunction

  function automatic int root_index(int job);
    return index_of(node_words[field(job, NODE_FIRST)]);
  endfunction

  task automatic start_up();
    reset_block(1, 0, REVISION, RELEASE_REVISION);
    wait_for_sweep();
    expect_reset_values();
  endtask

  // runs
  // Every slot loops on lines of its own slice's bank, so that every bank is
  // read in every cycle while no ray starts or ends.
  task automatic run_virus(input string name);
    real from_ns;

    // only the descriptors that the rays read, to keep the run short
    for (int treelet = 0; treelet < 128; treelet++) begin
      if (treelet_words[treelet][63]) begin
        write_register(TREELET_LO + 12'(8 * treelet), treelet_words[treelet][31:0]);
        write_register(TREELET_HI + 12'(8 * treelet), treelet_words[treelet][63:32]);
      end
    end
    enable_starts();
    clear_reads();
    loop = 1;
    push_phase(0);
    check_slices(0);
    repeat (300) @(negedge clk);
    from_ns = $realtime;
    measure_loop(name, 3000);
    $display("FIGURE %s_from_ns %0.1f", name, from_ns);
    $display("FIGURE %s_to_ns %0.1f", name, from_ns + 3000.0 * period_ns);
    if (window_reads == 0 && window_toggle < 1.0)
      fail("with no miss in the window, a node line was not the complement of the line before it on its port");
    hold = 1;
    wait_rays();
    loop = 0;
    check_counters(name);
  endtask

  // ray k must take slice k mod 4, as the dispatch rule gives when all
  // start at once
  task automatic check_slices(input int phase);
    int waited;
    waited = 0;
    for (int k = 0; k < phase_jobs(phase); k++) begin
      int job;
      job = phase_first(phase) + k;
      while (job_port[job] < 0 && job_state[job] != FINISHED && waited < 5000) begin
        @(negedge clk);
        waited++;
      end
      if (job_port[job] != k % SLICES)
        fail($sformatf("ray %0d, started %0d-th, has its first line on bt%0d, expected bt%0d",
                       field(job, RAY), k, job_port[job], k % SLICES));
    end
  endtask

  // the L1 model offers a beat in every cycle in which a read is outstanding
  always @(negedge clk)
    if (in_window && memory_outstanding > 0 && axi_rvalid !== 1'b1)
      window_r_starved++;

  task automatic measure_loop(input string name, input int cycles);
    int opened, closed, reads_before, least_reads;
    real duty, toggle;
    foreach (bank_read[b, i])
      bank_read[b][i] = 0;
    foreach (line_seen[n]) begin
      line_seen[n] = 0;
      line_pairs[n] = 0;
      line_complements[n] = 0;
    end
    opened = cycle;
    window_first = opened;
    window_in_flight_min = MAX_JOBS;
    window_dones = 0;
    window_r_stalls = 0;
    window_r_idle = 0;
    window_r_ready = 0;
    window_r_starved = 0;
    window_beats = 0;
    reads_before = reads_seen;
    marking = 1;
    in_window = 1;
    repeat (cycles) @(negedge clk);
    in_window = 0;
    closed = cycle;
    window_reads = reads_seen - reads_before;
    repeat (2 * AR_READ_LAG) @(negedge clk);
    marking = 0;

    least_reads = cycles;
    for (int b = 0; b < SLICES; b++) begin
      int reads;
      reads = 0;
      for (int i = 0; i < closed - opened; i++)
        reads += bank_read[b][i];
      $display("%s window: bank %0d read in %0d of %0d cycles", name, b, reads, closed - opened);
      if (reads < least_reads)
        least_reads = reads;
    end
    toggle = 1.0;
    for (int n = 0; n < SLICES; n++) begin
      $display("%s window: bt%0d sent %0d lines, %0d of them the complement of the line before",
               name, n, line_pairs[n] + 1, line_complements[n]);
      if (line_pairs[n] == 0)
        toggle = 0.0;
      else if (real'(line_complements[n]) / real'(line_pairs[n]) < toggle)
        toggle = real'(line_complements[n]) / real'(line_pairs[n]);
    end
    duty = real'(least_reads) / real'(closed - opened);
    window_toggle = toggle;
    $display("%s window: cycles %0d to %0d, at least %0d rays in flight, %0d finished, %0d reads",
             name, opened, closed, window_in_flight_min, window_dones, window_reads);
    $display("%s window: %0d R beats, rready high in %0d cycles, a beat held by rready low in %0d, none offered in %0d, of which %0d with a read outstanding",
             name, window_beats, window_r_ready, window_r_stalls, window_r_idle, window_r_starved);
    $display("FIGURE %s_bank_duty %0.3f", name, duty);
    $display("FIGURE %s_r_duty %0.3f", name, real'(window_beats) / real'(closed - opened));
    $display("FIGURE %s_line_toggle %0.3f", name, toggle);
    if (window_in_flight_min < SLICES * RAYS)
      fail($sformatf("%s: only %0d rays in flight at one time in the window", name, window_in_flight_min));
    if (window_dones != 0)
      fail($sformatf("%s: %0d rays finished inside the window", name, window_dones));
    if (window_r_starved != 0)
      fail($sformatf("%s: the L1 offered no beat in %0d cycles with a read outstanding", name, window_r_starved));
  endtask

  task automatic run_hits(input bit random_banks);
    logic [31:0] misses_before, misses_after;
    int lines_before, lines_after, opened, closed;
    run_phase(0, "warm-up");
    program_table(1);
    clear_reads();
    push_phase(1);

    check_slices(1);
    repeat (100) @(negedge clk);

    read_register(MISSES, misses_before);
    lines_before = lines_seen;
    opened = cycle;
    window_hit_to_line = 0;
    window_slow = 0;
    window_dones = 0;
    in_window = 1;
    repeat (2500) @(negedge clk);
    in_window = 0;
    closed = cycle;
    lines_after = lines_seen;
    read_register(MISSES, misses_after);
    if (misses_after != misses_before)
      fail($sformatf("%0d lookups missed inside the window", misses_after - misses_before));
    if (window_dones != 0)
      fail($sformatf("%0d rays finished inside the window", window_dones));
    $display("%s window: cycles %0d to %0d, %0d node lines, %0d of them more than 12 cycles after their hit result",
             test, opened, closed, lines_after - lines_before, window_slow);
    if (random_banks) begin
      $display("FIGURE lines_per_slice_cycle_random %0.4f",
               real'(lines_after - lines_before) / (4.0 * real'(closed - opened)));
    end else begin
      $display("FIGURE lines_per_slice_cycle %0.4f",
               real'(lines_after - lines_before) / (4.0 * real'(closed - opened)));
      $display("FIGURE hit_to_line_cycles %0d", window_hit_to_line);
      if (window_hit_to_line > 12)
        fail($sformatf("%0d cycles from a hit result to the ray's next node line, more than 12", window_hit_to_line));
    end

    wait_rays();
    check_counters(random_banks ? "hits_random" : "hits");
  endtask

  task automatic run_misses();
    logic [31:0] parks_before, parks_after, merges_before, merges_after;
    int reread;

    // merges, reordering, errors
    latency_min = 20;
    latency_max = 300;
    reorder = 1;
    accept_percent = 60;
    run_phase(0, "merges and errors");
    if (error_beats_seen == 0)
      fail("no error response was sent");

    // erring lines read again
    run_phase(1, "errors again");
    for (int job = phase_first(1); job < phase_first(1) + phase_jobs(1); job++) begin
      int entry;
      entry = field(job, ERROR_ENTRY);
      if (entry != 0 && read_count[entry - 1] == 0)
        fail($sformatf("ray %0d: line %h, which erred before, was not read again", field(job, RAY),
                       image_base + 34'(entry - 1)));
    end

    // full fill buffer, parked misses
    latency_min = 800;
    latency_max = 800;
    reorder = 0;
    accept_percent = 100;
    beat_gap = 20;
    status_park_seen = 0;
    status_entries_max = 0;
    read_register(PARKS, parks_before);
    run_phase(2, "parked misses");
    read_register(PARKS, parks_after);
    if (parks_after - parks_before != 24)
      fail($sformatf("PARKS rose by %0d, expected 24", parks_after - parks_before));
    if (!status_park_seen)
      fail("STATUS never showed parked misses");
    if (status_entries_max != 64)
      fail($sformatf("STATUS showed at most %0d fill entries in use, expected 64", status_entries_max));
    for (int job = phase_first(2) + 65; job < phase_first(2) + 88; job++) begin
      if (read_order[root_index(job)] <= read_order[root_index(job - 1)])
        fail($sformatf("ray %0d parked after ray %0d but its line was read first (reads %0d and %0d of the run)",
                       field(job, RAY), field(job - 1, RAY), read_order[root_index(job)],
                       read_order[root_index(job - 1)]));
    end

    // installs against misses
    latency_min = 0;
    latency_max = 0;
    beat_gap = 0;
    read_register(MERGES, merges_before);
    run_phase(3, "install races");
    read_register(MERGES, merges_after);
    reread = 0;
    for (int job = phase_first(3); job < phase_first(3) + phase_jobs(3); job += 3)
      if (read_count[root_index(job)] > 1)
        reread++;
    $display("misses: %0d of 32 race pairs read their line twice, %0d merged", reread, merges_after - merges_before);

    // every slot of every slice waits on one line
    latency_min = 600;
    latency_max = 600;
    run_shared_line(4, "every slot on an erring line");
    run_shared_line(5, "every slot on one line");

    // The second ray of each parked pair joins its partner's entry when it
    // is woken and leaves the freed entry unclaimed, so the next parked ray
    // is woken by the 32-cycle rule rather than by a freed entry.
    beat_gap = 40;
    read_register(PARKS, parks_before);
    read_register(MERGES, merges_before);
    run_phase(6, "parked pairs");
    read_register(PARKS, parks_after);
    read_register(MERGES, merges_after);
    if (parks_after - parks_before != 16)
      fail($sformatf("parked pairs: PARKS rose by %0d, expected 16", parks_after - parks_before));
    if (merges_after - merges_before != 8)
      fail($sformatf("parked pairs: MERGES rose by %0d, expected 8", merges_after - merges_before));
    for (int job = phase_first(6) + 64; job < phase_first(6) + 80; job += 2) begin
      if (read_count[root_index(job)] != 1)
        fail($sformatf("parked pairs: line %h read %0d times, expected once", node_words[field(job, NODE_FIRST)],
                       read_count[root_index(job)]));
      if (job > phase_first(6) + 64 && read_order[root_index(job)] <= read_order[root_index(job - 2)])
        fail($sformatf("parked pairs: line %h parked after line %h but was read first",
                       node_words[field(job, NODE_FIRST)], node_words[field(job - 2, NODE_FIRST)]));
    end

    run_fills(7);
  endtask

  // Every slot of a slice stays in its own bank, and five of them run on
  // lines that miss, which the L1 returns at once.
  task automatic run_fills(input int phase);
    real ready;
    line_credit_delay = 0;
    leaf_credit_delay = 0;
    latency_min = 0;
    latency_max = 0;
    beat_gap = 0;
    reorder = 0;
    accept_percent = 100;
    program_table(phase);
    clear_reads();
    loop = 1;
    push_phase(phase);
    check_slices(phase);
    repeat (300) @(negedge clk);
    measure_loop("fills", 1500);

    // While fill-buffer reads wait, the block raises axi_rready in one cycle
    // in three, which leaves the fill buffer's single port a cycle for a read
    // between each beat and its write.
    ready = real'(window_r_ready) / 1500.0;
    $display("FIGURE fills_r_ready %0.3f", ready);
    if (ready < 0.32 || ready > 0.35)
      fail($sformatf("under a full bank load with fills waiting, axi_rready was high in %0.3f of the cycles, not one in three",
                     ready));
    wait_rays();
    loop = 0;
    check_counters("fills");
  endtask

  task automatic run_shared_line(input int phase, input string where);
    logic [31:0] merges_before, merges_after;
    int index;
    read_register(MERGES, merges_before);
    run_phase(phase, where);
    read_register(MERGES, merges_after);
    index = index_of(root_line(phase_first(phase)));
    if (read_count[index] != 1)
      fail($sformatf("%s: line %h read %0d times, expected once", where, root_line(phase_first(phase)),
                     read_count[index]));
    if (merges_after - merges_before != phase_jobs(phase) - 1)
      fail($sformatf("%s: MERGES rose by %0d, expected %0d", where, merges_after - merges_before,
                     phase_jobs(phase) - 1));
    if (field(phase_first(phase), NODE_COUNT) > 0)
      check_spread(phase, where);
  endtask

  task automatic run_leaf_stall();
    int waited, blocked;
    leaf_hold = 1;
    program_table(2);
    clear_reads();
    push_phase(2);
    repeat (1500) @(negedge clk);
    program_table(3);
    push_phase(3);
    waited = 0;
    while (!phase_finished(3) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (!phase_finished(3))
      fail("rays without leaf hits stopped while the primitive units held their leaf credits");
    blocked = 0;
    for (int job = phase_first(2); job < phase_first(2) + phase_jobs(2); job++)
      if (job_state[job] != FINISHED)
        blocked++;
    $display("overflow: %0d rays without leaf hits finished in %0d cycles, %0d rays with leaf hits held",
             phase_jobs(3), waited, blocked);
    if (blocked == 0)
      fail("every ray with leaf hits finished while the primitive units held their leaf credits");
    leaf_hold = 0;
    wait_rays();
    check_counters("leaf queues full");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] values [8];
    logic [11:0] unlisted [6] = '{12'h00C, 12'h030, 12'h3FC, 12'h7FC, 12'hC00, 12'hFFC};
    logic [31:0] revision_writes [3] = '{32'hFFFF_FFFF, ~RELEASE_REVISION, 32'h0};
    int raised, acked, waited, started_before;

    // enable left unwritten
    repeat (400) @(negedge clk);
    expect_register(CONTROL, 32'h0, "CONTROL 400 cycles after the reset sweep");

    // decoding
    expect_register(12'h003, 32'h0, "CONTROL at a byte address with bits [1:0] set");
    expect_register(REVISION + 12'h3, RELEASE_REVISION, "REVISION at a byte address with bits [1:0] set");
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'h0, "unlisted address");

    // every descriptor written and read back
    for (int treelet = 0; treelet < 128; treelet++) begin
      write_register(TREELET_LO + 12'(8 * treelet), 32'hA500_0000 ^ (treelet * 32'h0101_0101));
      write_register(TREELET_HI + 12'(8 * treelet), {treelet[0], 5'b0, 26'(treelet * 32'h0002_0409)});
    end
    for (int treelet = 0; treelet < 128; treelet++) begin
      expect_register(TREELET_LO + 12'(8 * treelet), 32'hA500_0000 ^ (treelet * 32'h0101_0101), "TREELET_LO");
      expect_register(TREELET_HI + 12'(8 * treelet), {treelet[0], 5'b0, 26'(treelet * 32'h0002_0409)}, "TREELET_HI");
    end

    // the low word waits in the staging register
    write_register(TREELET_LO + 12'(8 * 3), 32'h1357_9BDF);
    expect_register(TREELET_LO + 12'(8 * 3), 32'hA500_0000 ^ (3 * 32'h0101_0101), "TREELET_LO[3] before its high word");
    write_register(TREELET_HI + 12'(8 * 9), 32'h8000_0123);
    expect_register(TREELET_LO + 12'(8 * 9), 32'h1357_9BDF, "TREELET_LO[9] from the staging register");
    expect_register(TREELET_HI + 12'(8 * 9), 32'h8000_0123, "TREELET_HI[9]");
    expect_register(TREELET_LO + 12'(8 * 3), 32'hA500_0000 ^ (3 * 32'h0101_0101), "TREELET_LO[3] after another high word");
    write_register(TREELET_HI + 12'(8 * 10), 32'h0000_0456);
    expect_register(TREELET_LO + 12'(8 * 10), 32'h1357_9BDF, "TREELET_LO[10] from the same staging value");
    write_register(TREELET_LO + 12'(8 * 20) + 12'h3, 32'h2468_ACE0);
    write_register(TREELET_HI + 12'(8 * 20) + 12'h2, 32'h8000_0789);
    expect_register(TREELET_LO + 12'(8 * 20), 32'h2468_ACE0, "TREELET_LO[20] written with address bits [1:0] set");
    expect_register(TREELET_HI + 12'(8 * 20), 32'h8000_0789, "TREELET_HI[20] written with address bits [1:0] set");

    // writes to unlisted addresses change nothing
    foreach (unlisted[i])
      write_register(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'h0, "unlisted address after a write");
    expect_register(CONTROL, 32'h0, "CONTROL after writes to unlisted addresses");
    for (logic [11:0] address = LINES; address <= DONE; address += 4)
      expect_register(address, 32'h0, "counter after writes to unlisted addresses");
    expect_register(TREELET_HI + 12'(8 * 127), {1'b1, 5'b0, 26'(127 * 32'h0002_0409)}, "TREELET_HI[127] after writes to unlisted addresses");

    // cold pass, counter clears
    foreach (table_known[i])
      table_known[i] = 0;
    run_phase(0, "cold");
    expect_register(12'h003, 32'h1, "CONTROL enabled, at a byte address with bits [1:0] set");
    for (int i = 0; i < 8; i++)
      read_register(LINES + 12'(4 * i), values[i]);
    if (values[0] == 0 || values[1] + values[2] == 0 || values[7] == 0)
      fail("the cold phase left LINES, HITS + MISSES or DONE at zero");
    for (int i = 0; i < 8; i++) begin
      write_register(LINES + 12'(4 * i), 32'h5A5A_0000 + i);
      for (int j = 0; j < 8; j++)
        expect_register(LINES + 12'(4 * j), (j <= i) ? 32'h0 : values[j], $sformatf("counter %0d after clearing counter %0d", j, i));
    end
    clear_expectations();

    // warm pass without misses
    run_phase(1, "warm");
    expect_register(MISSES, 32'h0, "MISSES after a second pass over resident lines");
    if (reads_seen != base_reads)
      fail($sformatf("%0d reads in the warm phase", reads_seen - base_reads));

    // REVISION takes no write, and the writes reach no other register. Had
    // the all-ones write reached CONTROL, it would also have started an
    // invalidate, which STATUS would show.
    expect_register(REVISION, RELEASE_REVISION, "REVISION after traffic");
    for (int i = 0; i < 8; i++)
      read_register(LINES + 12'(4 * i), values[i]);
    foreach (revision_writes[k]) begin
      string after;
      after = $sformatf("after a write of %h to REVISION", revision_writes[k]);
      regs.access(1, REVISION, revision_writes[k], data, raised, acked);
      if (acked != raised + 3)
        fail($sformatf("write of %h to REVISION raised in cycle %0d acknowledged in cycle %0d, expected %0d",
                       revision_writes[k], raised, acked, raised + 3));
      expect_register(REVISION, RELEASE_REVISION, {"REVISION ", after});
      expect_register(CONTROL, 32'h1, {"CONTROL ", after});
      expect_register(STATUS, 32'h0, {"STATUS ", after});
      for (int i = 0; i < 8; i++)
        expect_register(LINES + 12'(4 * i), values[i], $sformatf("counter %0d %s", i, after));

      // an invalid descriptor's low word is whatever the staging register held
      for (int treelet = 0; treelet < 128; treelet++) begin
        if (table_word[treelet][63])
          expect_register(TREELET_LO + 12'(8 * treelet), table_word[treelet][31:0],
                          $sformatf("TREELET_LO[%0d] %s", treelet, after));
        expect_register(TREELET_HI + 12'(8 * treelet), table_word[treelet][63:32],
                        $sformatf("TREELET_HI[%0d] %s", treelet, after));
      end
    end

    // invalidate while idle
    status_sweep_seen = 0;
    write_register(CONTROL, 32'h3);
    read_register(CONTROL, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("CONTROL reads %h right after an invalidate was started", data));
    waited = 0;
    while (data[1] !== 1'b0 && waited < 100) begin
      poll_status();
      read_register(CONTROL, data);
      waited++;
    end
    if (data !== 32'h1)
      fail($sformatf("CONTROL reads %h after the invalidate", data));
    if (!status_sweep_seen)
      fail("STATUS bit 16 never showed the invalidate");
    run_phase(2, "after an invalidate");
    for (int job = phase_first(2); job < phase_first(2) + phase_jobs(2); job++)
      for (int n = 0; n < field(job, NODE_COUNT); n++)
        if (read_count[index_of(node_words[field(job, NODE_FIRST) + n])] == 0)
          fail($sformatf("line %h was not read after the invalidate", node_words[field(job, NODE_FIRST) + n]));

    // invalidate in the middle of traffic
    program_table(3);
    clear_reads();
    push_phase(3);
    repeat (300) @(negedge clk);
    if (in_flight() == 0)
      fail("no ray in flight when the invalidate was started");
    write_register(CONTROL, 32'h3);
    read_register(CONTROL, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("CONTROL reads %h right after an invalidate was started in traffic", data));
    waited = 0;
    while (data[1] !== 1'b0 && waited < 400) begin
      read_register(CONTROL, data);
      waited++;
    end
    if (data[1] !== 1'b0)
      fail("the invalidate in traffic did not end");
    wait_rays();
    check_counters("invalidate in traffic");

    // enable low
    regs.access(1, CONTROL, 32'h0, data, raised, acked);
    expect_register(CONTROL, 32'h0, "CONTROL with enable low");
    started_before = started_count;
    push_phase(4);
    repeat (300) @(negedge clk);
    if (last_start_credit > acked + 1)
      fail($sformatf("ray-start credit in cycle %0d, after enable was cleared in cycle %0d", last_start_credit, acked));
    if (started_count - started_before > START_CREDITS)
      fail("more rays started than the credits held when enable was cleared");
    $display("registers: %0d of %0d rays started while enable was low", started_count - started_before, phase_jobs(4));
    write_register(CONTROL, 32'h1);
    wait_rays();
    check_counters("enable");

    // replacement order in emptied sets
    write_register(CONTROL, 32'h3);
    waited = 0;
    do begin
      read_register(CONTROL, data);
      waited++;
    end while (data[1] !== 1'b0 && waited < 100);
    if (data[1] !== 1'b0)
      fail("the invalidate before the replacement phase did not end");
    run_phase(5, "replacement");
  endtask

  task automatic run_reset();
    logic [31:0] data;
    int raised, acked;
    program_table(0);
    clear_reads();
    push_phase(0);
    while (started_count < 140)
      @(negedge clk);
    repeat (400) @(negedge clk);
    $display("reset: asserted with %0d rays in flight, %0d reads outstanding, %0d rays finished",
             in_flight(), memory_outstanding, finished_count);
    if (in_flight() == 0 || memory_outstanding == 0)
      fail("the reset did not fall in the middle of traffic");

    // The enable was 1 before the reset, and it must stay 0 until written.
    reset_block(1, 0, CONTROL, 32'h0);
    wait_for_sweep();
    repeat (400) @(negedge clk);
    expect_register(CONTROL, 32'h0, "CONTROL 400 cycles after the reset sweep");
    expect_reset_values();
    run_phase(1, "after reset");
    expect_register(REVISION, RELEASE_REVISION, "REVISION after traffic");

    // An enable written in cycle 1 or during the sweep takes effect when the
    // sweep ends. The table is kept through a reset, so the enable may be
    // written at once.
    reset_block(1, 1, CONTROL, 32'h1);
    wait_for_sweep();
    expect_start_grants(136, "CONTROL write raised in cycle 1");
    expect_register(CONTROL, 32'h1, "CONTROL written in cycle 1");

    reset_block(0, 0, CONTROL, 32'h0);
    while (cycle < 64)
      @(negedge clk);
    regs.access(1, CONTROL, 32'h1, data, raised, acked);
    wait_for_sweep();
    expect_start_grants(136, $sformatf("CONTROL write raised in cycle %0d, during the reset sweep", raised));
  endtask

  // Tasks act on the falling edge of clk, so that what they drive and read
  // never races the block's flops or the models, which act on the rising edge.
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "virus";
    $readmemh({CASES, test, "/setup.hex"}, setup);
    $readmemh({CASES, test, "/image.hex"}, image_words);
    $readmemh({CASES, test, "/treelets.hex"}, treelet_words);
    $readmemh({CASES, test, "/jobs.hex"}, job_words);
    $readmemh({CASES, test, "/nodes.hex"}, node_words);
    $readmemh({CASES, test, "/leaves.hex"}, leaf_words);
    $readmemh({CASES, test, "/phases.hex"}, phase_words);
    $readmemh({CASES, test, "/reads.hex"}, read_words);
    image_base = setup[0];
    image_size = int'(setup[1]);
    foreach (job_state[i]) begin
      job_state[i] = WAITING;
      job_lines[i] = 0;
      job_leaves[i] = 0;
      job_port[i] = -1;
      job_slot[i] = -1;
      job_last_hit[i] = -1;
      job_last_leaf[i] = -1;
    end
    foreach (ray_job[i])
      ray_job[i] = -1;
    foreach (slot_job[s, r])
      slot_job[s][r] = -1;
    pushed_count = 0;
    started_count = 0;
    finished_count = 0;
    abandoned_count = 0;
    last_progress = 0;
    clear_reads();

    case (test)
      "virus", "fill_virus": begin
        leaf_credits = 16;
        done_credits = 8;
        tick_limit = 30000;
      end
      "hits", "hits_random": begin
        leaf_credits = 16;
        done_credits = 8;
        latency_min = 30;
        latency_max = 30;
        tick_limit = 30000;
      end
      "misses": begin
        line_credits = 12;
        line_credit_delay = 4;
        leaf_credits = 4;
        leaf_credit_delay = 8;
        done_credits = 2;
        done_credit_delay = 6;
        tick_limit = 40000;
      end
      "treelet": begin
        line_credits = 2;
        line_credit_delay = 2;
        leaf_credits = 6;
        leaf_credit_delay = 3;
        done_credits = 3;
        done_credit_delay = 3;
        latency_min = 5;
        latency_max = 80;
        reorder = 1;
        accept_percent = 80;
        tick_limit = 20000;
      end
      "overflow": begin
        leaf_credits = 2;
        leaf_credit_delay = 5;
        latency_min = 10;
        latency_max = 40;
        tick_limit = 20000;
      end
      "registers": begin
        latency_min = 10;
        latency_max = 60;
        reorder = 1;
        accept_percent = 90;
        tick_limit = 40000;
      end
      "reset": begin
        line_credits = 14;
        line_credit_delay = 1;
        leaf_credit_delay = 2;
        done_credit_delay = 2;
        latency_min = 30;
        latency_max = 200;
        reorder = 1;
        accept_percent = 80;
        tick_limit = 30000;
      end
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase

    start_up();
    case (test)
      "virus", "fill_virus": run_virus(test);
      "hits": run_hits(0);
      "hits_random": run_hits(1);
      "misses": run_misses();
      "treelet": begin
        run_phase(0, "first table");
        run_phase(1, "second table");
      end
      "overflow": begin
        run_phase(0, "overflow");
        run_phase(1, "every slot overflows");
        check_spread(1, "every slot overflows");
        run_leaf_stall();
      end
      "registers": run_registers();
      "reset": run_reset();
      default: ;
    endcase
    finish_run();
  end

endmodule
