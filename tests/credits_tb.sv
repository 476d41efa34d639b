`timescale 1ns/1ps
`include "rays.vh"

module credits_tb;

  localparam int SLICES = 4;
  localparam int RAYS = `RAYS;
  localparam int START_DEPTH = 4;
  localparam int DONE_CREDITS = 4;
  localparam int LEAF_CREDITS = 8;
  localparam int L1_LATENCY = 10;
  localparam int REPORT_LIMIT = 40;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] TREELET_LO = 12'h800;
  localparam logic [11:0] TREELET_HI = 12'h804;

  // images
  localparam logic [6:0] LOOP_TREELET = 7'd5;
  localparam logic [33:0] LOOP_BASE = 34'h1_0000_0000;
  localparam logic [23:0] LOOP_ROOT = 24'h3;
  localparam logic [23:0] CHAIN_FIRST = 24'h25000;
  localparam logic [23:0] CHAIN_END = 24'h29000;
  localparam logic [6:0] ERROR_TREELET = 7'd9;
  localparam logic [33:0] ERROR_BASE = 34'h0_0200_0000;
  localparam logic [23:0] ERROR_ROOT = 24'h40;
  localparam logic [23:0] LEAF_ROOT = 24'h200;
  localparam logic [23:0] LEAF_PRIMITIVES = 24'h300;

  // rays
  localparam int LOOP_RAYS = 36;
  localparam int FIRST_LOOP_RAY = 100;
  localparam int CHAIN_RAYS = 4;
  localparam int FIRST_CHAIN_RAY = 200;
  localparam int FAILING_RAY = 300;
  localparam int LATER_RAY = 301;
  localparam int FIRST_START = 141;

  // Looping rays end at LOOP_END. Every line taken from that cycle on is
  // answered with an empty mask, and a ray with nothing hit and an empty
  // stack ends (Interface, section Traversal).
  localparam int LOOP_END = 1200;

  // bounds, in cycles
  localparam int DELIVERY_BOUND = 200;
  localparam int LOOP_LINES_MIN = 10;
  localparam int INVALIDATE_AT = 885;
  localparam int INVALIDATE_LATEST = 900;
  localparam int INVALIDATE_BOUND = 1000;
  localparam int RESUME_BOUND = 300;
  localparam int ERROR_BOUND = 300;
  localparam int ERROR_GAP = 8;

  string case_name = "";
  bit trace = 0;
  int seed = 1;
  int run_limit = 2500;
  int line_grants [SLICES] = '{16, 16, 16, 16};

  logic clk = 0;
  logic rst_n = 0;
  bit released = 0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    rst_n <= released;
    cycle <= released ? cycle + 1 : 0;
  end

  // block pins
  logic        disp_start_valid = 0;
  wire         disp_start_ready;
  logic [9:0]  disp_start_ray = 0;
  logic [6:0]  disp_start_treelet = 0;
  logic [23:0] disp_start_root = 0;
  wire         disp_done_valid;
  logic        disp_done_ready = 0;
  wire [9:0]   disp_done_ray;
  wire [1:0]   disp_done_status;

  wire [3:0]   bt_line_valid;
  logic [3:0]  bt_line_ready = 0;
  wire [4:0]   bt_line_slot [SLICES];
  wire [9:0]   bt_line_ray [SLICES];
  wire [511:0] bt_line_data [SLICES];
  logic [3:0]  bt_hit_valid = 0;
  wire [3:0]   bt_hit_ready;
  logic [4:0]  bt_hit_slot [SLICES] = '{default: 0};
  logic [7:0]  bt_hit_mask [SLICES] = '{default: 0};
  logic [2:0]  bt_hit_key [SLICES] = '{default: 0};
  logic [79:0] bt_hit_node [SLICES] = '{default: 0};

  wire [3:0]   prim_valid;
  logic [3:0]  prim_ready = 0;
  wire [9:0]   prim_ray [SLICES];
  wire [33:0]  prim_line [SLICES];
  wire [1:0]   prim_count [SLICES];

  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [11:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;

  wire         axi_arvalid;
  logic        axi_arready = 0;
  wire [5:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  logic        axi_rvalid = 0;
  wire         axi_rready;
  logic [5:0]  axi_rid = 0;
  logic [511:0] axi_rdata = 0;
  logic [1:0]  axi_rresp = 0;
  logic        axi_rlast = 0;
  wire [40:0]  scan_out;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(41'd0),
    .scan_out(scan_out)
  );

  // failures
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL %s: %s", case_name, text);
  endfunction

  function automatic string line_name(logic [33:0] line);
    return $sformatf("%01h_%04h_%04h", line[33:32], line[31:16], line[15:0]);
  endfunction

  // Node headers follow the Interface, section Node line. Bits [113:80]
  // hold the line's own address so that a line at a port names itself, and
  // the rest is a pattern of that address.
  function automatic logic [79:0] header_of(logic [33:0] line);
    logic [79:0] header;
    logic [33:0] offset;
    header = '0;
    offset = line - LOOP_BASE;
    if (offset == 34'(LOOP_ROOT)) begin
      header[23:0] = LOOP_ROOT;
      header[55:48] = 8'h01;
    end else if (offset >= 34'(CHAIN_FIRST) && offset < 34'(CHAIN_END)) begin
      header[23:0] = offset[23:0] + 24'd4;
      header[55:48] = 8'h01;
    end else if (line == ERROR_BASE + 34'(LEAF_ROOT)) begin
      header[47:24] = LEAF_PRIMITIVES;
      header[57:56] = 2'd1;
    end
    return header;
  endfunction

  function automatic logic [511:0] image_line(logic [33:0] line);
    logic [511:0] data;
    for (int k = 0; k < 8; k++)
      data[64 * k +: 64] = {line[31:0] ^ (32'h9E37_79B9 * (k + 1)), ~line[31:0]};
    data[127:80] = {14'd0, line};
    data[79:0] = header_of(line);
    return data;
  endfunction

  function automatic bit failing_line(logic [33:0] line);
    return line == ERROR_BASE + 34'(ERROR_ROOT);
  endfunction

  function automatic bit chain_line(logic [33:0] line);
    logic [33:0] offset;
    offset = line - LOOP_BASE;
    return offset >= 34'(CHAIN_FIRST) && offset < 34'(CHAIN_END);
  endfunction

  function automatic logic [63:0] descriptor(logic [33:0] base, logic [23:0] count);
    return {1'b1, 5'd0, count, base};
  endfunction

  // treelet table as software loads it
  logic [33:0] treelet_base [128];

  // ray state
  bit started [1024];
  bit ended [1024];
  int start_cycle [1024];
  int end_cycle [1024];
  int port_of [1024];
  int slot_of [1024];
  logic [6:0] treelet_of [1024];
  logic [33:0] next_line [1024];
  bit line_owed [1024];
  bit line_out [1024];
  int lines_of [1024];
  int leaves_owed [1024];
  logic [33:0] leaf_line [1024];
  logic [1:0] leaf_count [1024];
  int leaf_cycle [1024];
  logic [1:0] status_expected [1024];
  int beat_cycle [1024];
  bit late [1024];
  int progress_cycle [1024];
  int occupancy [SLICES] = '{default: 0};
  int started_count = 0;
  int ended_count = 0;

  // waits from an R beat, and the window on slice 0
  int beat_loop_lines [1024];
  int longest_wait = -1;
  int longest_wait_ray = -1;
  int watched_ray = -1;
  int watched_beat = -1;
  int watched_loop_lines = 0;
  int resume_cycle = -1;
  int loop_lines_after_resume = 0;

  initial begin
    foreach (started[ray]) begin
      started[ray] = 0;
      ended[ray] = 0;
      port_of[ray] = -1;
      slot_of[ray] = -1;
      line_owed[ray] = 0;
      line_out[ray] = 0;
      lines_of[ray] = 0;
      leaves_owed[ray] = 0;
      leaf_cycle[ray] = -1;
      status_expected[ray] = 2'b00;
      beat_cycle[ray] = -1;
      late[ray] = 0;
      progress_cycle[ray] = -1;
    end
  end

  function automatic bit loop_ray(int ray);
    return ray >= FIRST_LOOP_RAY && ray < FIRST_LOOP_RAY + LOOP_RAYS;
  endfunction

  // A new ray goes to the slice with the most free slots, the lowest index
  // on a tie (Interface, section Traversal).
  function automatic int slice_for_start();
    int chosen;
    chosen = 0;
    for (int s = 1; s < SLICES; s++)
      if (occupancy[s] < occupancy[chosen])
        chosen = s;
    return chosen;
  endfunction

  function automatic void ray_started(int ray, logic [6:0] treelet, logic [23:0] root, int when);
    if (started[ray])
      fail($sformatf("ray %0d started twice", ray));
    started[ray] = 1;
    started_count++;
    start_cycle[ray] = when;
    port_of[ray] = slice_for_start();
    occupancy[port_of[ray]]++;
    treelet_of[ray] = treelet;
    next_line[ray] = treelet_base[treelet] + 34'(root);
    line_owed[ray] = 1;
    progress_cycle[ray] = when;
  endfunction

  // dispatcher
  int queue_ray [64];
  logic [6:0] queue_treelet [64];
  logic [23:0] queue_root [64];
  int queue_from [64];
  int queue_head = 0;
  int queue_tail = 0;
  int start_credits = 0;
  int done_held = 0;
  int done_owed = 0;

  function automatic void enqueue(int ray, logic [6:0] treelet, logic [23:0] root, int from);
    queue_ray[queue_tail] = ray;
    queue_treelet[queue_tail] = treelet;
    queue_root[queue_tail] = root;
    queue_from[queue_tail] = from;
    queue_tail++;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      start_credits = 0;
      done_held = 0;
      done_owed = 0;
      disp_start_valid <= 0;
      disp_done_ready <= 0;
    end else begin

      // ray starts
      if (disp_start_ready === 1'b1) begin
        start_credits++;
        if (start_credits > START_DEPTH)
          fail($sformatf("dispatcher holds %0d start credits in cycle %0d, more than %0d", start_credits, cycle,
                         START_DEPTH));
      end
      if (queue_head != queue_tail && start_credits > 0 && cycle + 1 >= queue_from[queue_head]) begin
        disp_start_valid <= 1;
        disp_start_ray <= 10'(queue_ray[queue_head]);
        disp_start_treelet <= queue_treelet[queue_head];
        disp_start_root <= queue_root[queue_head];
        ray_started(queue_ray[queue_head], queue_treelet[queue_head], queue_root[queue_head], cycle + 1);
        if (trace)
          $display("trace %0d: start ray %0d treelet %0d root %h, slice %0d by the slot assignment", cycle + 1,
                   queue_ray[queue_head], queue_treelet[queue_head], queue_root[queue_head],
                   port_of[queue_ray[queue_head]]);
        queue_head++;
        start_credits--;
      end else begin
        disp_start_valid <= 0;
      end

      // done records
      if (disp_done_valid === 1'b1) begin
        if (done_held == 0)
          fail($sformatf("done record for ray %0d in cycle %0d without a credit", disp_done_ray, cycle));
        else
          done_held--;
        ray_ended(int'(disp_done_ray), disp_done_status);
        done_owed++;
      end
      if (disp_done_ready)
        done_held++;
      if (cycle == 16)
        done_owed += DONE_CREDITS;
      if (cycle >= 16 && done_owed > 0) begin
        disp_done_ready <= 1;
        done_owed--;
      end else begin
        disp_done_ready <= 0;
      end
    end
  end

  function automatic void ray_ended(int ray, logic [1:0] status);
    if (trace)
      $display("trace %0d: done ray %0d status %b", cycle, ray, status);
    if (!started[ray]) begin
      fail($sformatf("done record in cycle %0d for ray %0d, which never started", cycle, ray));
      return;
    end
    if (ended[ray]) begin
      fail($sformatf("second done record for ray %0d in cycle %0d, the first in cycle %0d", ray, cycle,
                     end_cycle[ray]));
      return;
    end
    if (status !== status_expected[ray])
      fail($sformatf("done record for ray %0d in cycle %0d with status %b, expected %b", ray, cycle, status,
                     status_expected[ray]));
    if (status === 2'b00 && (line_owed[ray] || line_out[ray] || leaves_owed[ray] > 0))
      fail($sformatf("done record for ray %0d in cycle %0d while %s", ray, cycle,
                     line_out[ray] ? "its hit result is outstanding"
                     : line_owed[ray] ? $sformatf("line %s is still due", line_name(next_line[ray]))
                     : "a leaf request is still due"));
    if (leaf_cycle[ray] >= cycle)
      fail($sformatf("done record for ray %0d in cycle %0d, not after its leaf request", ray, cycle));
    ended[ray] = 1;
    ended_count++;
    end_cycle[ray] = cycle;
    progress_cycle[ray] = cycle;
    line_owed[ray] = 0;
    occupancy[port_of[ray]]--;
  endfunction

  // box-test units
  int line_held [SLICES];
  int line_owed_credits [SLICES];
  int hit_held [SLICES];
  logic [31:0] random_state [SLICES];
  bit result_valid [SLICES][64];
  int result_due [SLICES][64];
  int result_ray [SLICES][64];
  logic [4:0] result_slot [SLICES][64];
  logic [7:0] result_mask [SLICES][64];
  logic [79:0] result_node [SLICES][64];
  int lines_at [SLICES] = '{default: 0};
  int loop_lines_at [SLICES] = '{default: 0};

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  always @(posedge clk) begin
    for (int n = 0; n < SLICES; n++) begin
      if (rst_n !== 1'b1) begin
        line_held[n] = 0;
        line_owed_credits[n] = 0;
        hit_held[n] = 0;
        random_state[n] = 32'h2545_F491 * seed + 32'h9E37_79B9 * n;
        for (int i = 0; i < 64; i++)
          result_valid[n][i] = 0;
        bt_line_ready[n] <= 0;
        bt_hit_valid[n] <= 0;
      end else begin
        if (bt_line_valid[n] === 1'b1)
          take_line(n);
        if (bt_line_ready[n])
          line_held[n]++;
        if (bt_hit_ready[n] === 1'b1) begin
          hit_held[n]++;
          if (hit_held[n] > RAYS)
            fail($sformatf("bt%0d holds %0d hit-result credits in cycle %0d, more than %0d", n, hit_held[n], cycle,
                           RAYS));
        end

        // Partners grant nothing before cycle 17 (Interface, section Reset),
        // and each line credit comes back in the cycle after its line.
        if (cycle == 16)
          line_owed_credits[n] += line_grants[n];
        if (cycle >= 16 && line_owed_credits[n] > 0) begin
          bt_line_ready[n] <= 1;
          line_owed_credits[n]--;
        end else begin
          bt_line_ready[n] <= 0;
        end

        send_result(n);
      end
    end
  end

  task automatic take_line(int n);
    int ray;
    int free;
    logic [511:0] data;
    ray = int'(bt_line_ray[n]);
    data = bt_line_data[n];
    lines_at[n]++;
    if (trace)
      $display("trace %0d: bt%0d line %s ray %0d slot %0d", cycle, n, line_name(data[113:80]), ray, bt_line_slot[n]);
    if (line_held[n] == 0)
      fail($sformatf("node line on bt%0d for ray %0d in cycle %0d without a credit", n, ray, cycle));
    else
      line_held[n]--;
    line_owed_credits[n]++;
    if (!started[ray] || ended[ray]) begin
      fail($sformatf("node line on bt%0d in cycle %0d for ray %0d, which is not in flight", n, cycle, ray));
      return;
    end
    if (port_of[ray] != n)
      fail($sformatf("node line for ray %0d on bt%0d in cycle %0d, expected bt%0d by the slot assignment", ray, n,
                     cycle, port_of[ray]));
    if (slot_of[ray] < 0)
      slot_of[ray] = int'(bt_line_slot[n]);
    else if (slot_of[ray] != int'(bt_line_slot[n]))
      fail($sformatf("node line for ray %0d on bt%0d in cycle %0d names slot %0d, earlier slot %0d", ray, n, cycle,
                     bt_line_slot[n], slot_of[ray]));
    if (line_out[ray]) begin
      fail($sformatf("second node line for ray %0d on bt%0d in cycle %0d while its hit result is outstanding", ray,
                     n, cycle));
      return;
    end
    if (!line_owed[ray]) begin
      fail($sformatf("node line %s for ray %0d on bt%0d in cycle %0d, which expects none",
                     line_name(data[113:80]), ray, n, cycle));
      return;
    end
    if (data !== image_line(next_line[ray]))
      fail($sformatf("node line for ray %0d on bt%0d in cycle %0d carries line %s, expected line %s", ray, n, cycle,
                     line_name(data[113:80]), line_name(next_line[ray])));
    if (beat_cycle[ray] >= 0) begin
      if (cycle - beat_cycle[ray] > longest_wait) begin
        longest_wait = cycle - beat_cycle[ray];
        longest_wait_ray = ray;
      end
      if (cycle - beat_cycle[ray] > DELIVERY_BOUND)
        $display("note: ray %0d got line %s on bt%0d in cycle %0d, %0d cycles after its R beat in cycle %0d", ray,
                 line_name(next_line[ray]), n, cycle, cycle - beat_cycle[ray], beat_cycle[ray]);
      beat_cycle[ray] = -1;
    end
    line_owed[ray] = 0;
    line_out[ray] = 1;
    lines_of[ray]++;
    progress_cycle[ray] = cycle;
    if (loop_ray(ray)) begin
      loop_lines_at[n]++;
      if (resume_cycle >= 0 && cycle > resume_cycle)
        loop_lines_after_resume++;
    end

    // hit on slot 0 with key 0, 1 to 4 cycles after the line
    free = -1;
    for (int i = 0; i < 64 && free < 0; i++)
      if (!result_valid[n][i])
        free = i;
    if (free < 0) begin
      fail($sformatf("bt%0d has more than 64 hit results waiting in cycle %0d", n, cycle));
      return;
    end
    random_state[n] = next_random(random_state[n]);
    result_valid[n][free] = 1;
    result_due[n][free] = cycle + 1 + int'(random_state[n] % 4);
    result_ray[n][free] = ray;
    result_slot[n][free] = bt_line_slot[n];
    result_mask[n][free] = (cycle < LOOP_END) ? 8'h01 : 8'h00;
    result_node[n][free] = data[79:0];
  endtask

  // The earliest result due goes first, and a result that finds the cycle
  // taken or no hit-result credit waits for a later cycle.
  task automatic send_result(int n);
    int chosen;
    chosen = -1;
    for (int i = 0; i < 64; i++)
      if (result_valid[n][i] && result_due[n][i] <= cycle + 1
          && (chosen < 0 || result_due[n][i] < result_due[n][chosen]))
        chosen = i;
    if (chosen < 0 || hit_held[n] == 0) begin
      bt_hit_valid[n] <= 0;
      return;
    end
    hit_held[n]--;
    result_valid[n][chosen] = 0;
    bt_hit_valid[n] <= 1;
    bt_hit_slot[n] <= result_slot[n][chosen];
    bt_hit_mask[n] <= result_mask[n][chosen];
    bt_hit_key[n] <= 3'd0;
    bt_hit_node[n] <= result_node[n][chosen];
    follow_hit(result_ray[n][chosen], result_mask[n][chosen], result_node[n][chosen]);
  endtask

  // Only slot 0 is ever hit. An internal child's line comes next, a leaf
  // becomes a leaf request, and with nothing hit the ray ends (Interface,
  // section Traversal).
  function automatic void follow_hit(int ray, logic [7:0] mask, logic [79:0] node);
    logic [6:0] children;
    children = node[79] ? node[78:72] : treelet_of[ray];
    line_out[ray] = 0;
    if (mask[0] && node[48]) begin
      treelet_of[ray] = children;
      next_line[ray] = treelet_base[children] + 34'(node[23:0]);
      line_owed[ray] = 1;
    end else if (mask[0] && node[57:56] != 2'd0) begin
      leaves_owed[ray]++;
      leaf_line[ray] = treelet_base[children] + 34'(node[47:24]);
      leaf_count[ray] = node[57:56];
    end
  endfunction

  // primitive units
  int leaf_held [SLICES];
  int leaf_owed [SLICES];

  always @(posedge clk) begin
    for (int n = 0; n < SLICES; n++) begin
      if (rst_n !== 1'b1) begin
        leaf_held[n] = 0;
        leaf_owed[n] = 0;
        prim_ready[n] <= 0;
      end else begin
        if (prim_valid[n] === 1'b1)
          take_leaf(n);
        if (prim_ready[n])
          leaf_held[n]++;
        if (cycle == 16)
          leaf_owed[n] += LEAF_CREDITS;
        if (cycle >= 16 && leaf_owed[n] > 0) begin
          prim_ready[n] <= 1;
          leaf_owed[n]--;
        end else begin
          prim_ready[n] <= 0;
        end
      end
    end
  end

  function automatic void take_leaf(int n);
    int ray;
    ray = int'(prim_ray[n]);
    if (leaf_held[n] == 0)
      fail($sformatf("leaf request on prim%0d for ray %0d in cycle %0d without a credit", n, ray, cycle));
    else
      leaf_held[n]--;
    leaf_owed[n]++;
    if (!started[ray] || ended[ray] || leaves_owed[ray] == 0) begin
      fail($sformatf("leaf request on prim%0d in cycle %0d for ray %0d, which expects none", n, cycle, ray));
      return;
    end
    if (port_of[ray] != n || prim_line[n] !== leaf_line[ray] || prim_count[n] !== leaf_count[ray])
      fail($sformatf("leaf request for ray %0d on prim%0d in cycle %0d: line %s count %0d, expected prim%0d line %s count %0d",
                     ray, n, cycle, line_name(prim_line[n]), prim_count[n], port_of[ray], line_name(leaf_line[ray]),
                     leaf_count[ray]));
    leaves_owed[ray]--;
    leaf_cycle[ray] = cycle;
    progress_cycle[ray] = cycle;
  endfunction

  // L1, answering each read L1_LATENCY cycles after its AR, in order
  logic [5:0] read_id [256];
  logic [33:0] read_line [256];
  int read_due [256];
  int read_head = 0;
  int read_tail = 0;
  bit id_busy [64];
  bit address_waiting = 0;
  logic [45:0] waiting_address = 0;
  logic [33:0] ar_lines [1024];
  int ar_cycles [1024];
  int ar_count = 0;
  int error_beats = 0;

  function automatic int ar_cycle_of(logic [33:0] line, int after = 0);
    for (int i = 0; i < ar_count; i++)
      if (ar_lines[i] == line && ar_cycles[i] > after)
        return ar_cycles[i];
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      foreach (id_busy[i])
        id_busy[i] = 0;
      read_head = 0;
      read_tail = 0;
      address_waiting = 0;
      axi_arready <= 0;
      axi_rvalid <= 0;
      axi_rlast <= 0;
    end else begin

      // read address
      if (address_waiting && (axi_arvalid !== 1'b1 || {axi_arid, axi_araddr} !== waiting_address))
        fail($sformatf("AR changed or dropped before arready in cycle %0d", cycle));
      address_waiting = axi_arvalid === 1'b1 && !axi_arready;
      waiting_address = {axi_arid, axi_araddr};
      if (axi_arvalid === 1'b1 && axi_arready) begin
        if (axi_arlen !== 8'd0 || axi_arsize !== 3'd6 || axi_arburst !== 2'd1 || axi_araddr[5:0] !== 6'd0)
          fail($sformatf("AR in cycle %0d with len %0d size %0d burst %0d address %h", cycle, axi_arlen, axi_arsize,
                         axi_arburst, axi_araddr));
        if (id_busy[axi_arid])
          fail($sformatf("ARID %0d reused in cycle %0d while its read is outstanding", axi_arid, cycle));
        id_busy[axi_arid] = 1;
        if (trace)
          $display("trace %0d: AR id %0d line %s", cycle, axi_arid, line_name(axi_araddr[39:6]));
        read_id[read_tail % 256] = axi_arid;
        read_line[read_tail % 256] = axi_araddr[39:6];
        read_due[read_tail % 256] = cycle + L1_LATENCY;
        read_tail++;
        if (ar_count < 1024) begin
          ar_lines[ar_count] = axi_araddr[39:6];
          ar_cycles[ar_count] = cycle;
          ar_count++;
        end
      end
      axi_arready <= cycle >= 16;

      // read data, one beat of the oldest read
      if (axi_rvalid && axi_rready === 1'b1) begin
        beat_taken(read_line[read_head % 256]);
        id_busy[read_id[read_head % 256]] = 0;
        read_head++;
      end
      if (!axi_rvalid || axi_rready === 1'b1) begin
        if (read_head != read_tail && read_due[read_head % 256] <= cycle + 1) begin
          axi_rvalid <= 1;
          axi_rlast <= 1;
          axi_rid <= read_id[read_head % 256];
          if (failing_line(read_line[read_head % 256])) begin
            axi_rresp <= 2'd2;
            axi_rdata <= {16{32'hDEAD_0BAD}};
          end else begin
            axi_rresp <= 2'd0;
            axi_rdata <= image_line(read_line[read_head % 256]);
          end
        end else begin
          axi_rvalid <= 0;
          axi_rlast <= 0;
        end
      end
    end
  end

  // A chain line is read for one ray only, which waits for its delivery
  // from the beat on (Interface, section Return port of a slice).
  function automatic void beat_taken(logic [33:0] line);
    if (trace)
      $display("trace %0d: R line %s%s", cycle, line_name(line), failing_line(line) ? " SLVERR" : "");
    if (failing_line(line))
      error_beats++;
    if (!chain_line(line))
      return;
    for (int ray = FIRST_CHAIN_RAY; ray < FIRST_CHAIN_RAY + CHAIN_RAYS; ray++) begin
      if (started[ray] && !ended[ray] && line_owed[ray] && next_line[ray] == line && beat_cycle[ray] < 0) begin
        beat_cycle[ray] = cycle;
        beat_loop_lines[ray] = loop_lines_at[port_of[ray]];
        if (port_of[ray] == 0 && watched_ray < 0) begin
          watched_ray = ray;
          watched_beat = cycle;
          watched_loop_lines = loop_lines_at[0];
          $display("note: ray %0d went to slice 0, the R beat of its root line %s in cycle %0d", ray, line_name(line),
                   cycle);
        end
      end
    end
  endfunction

  function automatic int reads_outstanding();
    return read_tail - read_head;
  endfunction

  // unknown control outputs once the reset has acted
  bit unknown_seen [string];

  function automatic void expect_known(string name, logic value);
    if ($isunknown(value) && !unknown_seen.exists(name)) begin
      unknown_seen[name] = 1;
      fail($sformatf("%s unknown in cycle %0d", name, cycle));
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      expect_known("disp_start_ready", disp_start_ready);
      expect_known("disp_done_valid", disp_done_valid);
      expect_known("cfg_ack", cfg_ack);
      expect_known("axi_arvalid", axi_arvalid);
      expect_known("axi_rready", axi_rready);
      for (int n = 0; n < SLICES; n++) begin
        expect_known($sformatf("bt%0d_line_valid", n), bt_line_valid[n]);
        expect_known($sformatf("bt%0d_hit_ready", n), bt_hit_ready[n]);
        expect_known($sformatf("prim%0d_valid", n), prim_valid[n]);
      end
    end
  end

  // In case starve a delivery must leave within DELIVERY_BOUND cycles of
  // its beat, and slice 0's looping rays must load bt0 over the same window,
  // or the case proves nothing. Both are judged in the cycle after the window.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && case_name == "starve") begin
      for (int ray = FIRST_CHAIN_RAY; ray < FIRST_CHAIN_RAY + CHAIN_RAYS; ray++) begin
        if (beat_cycle[ray] >= 0 && cycle == beat_cycle[ray] + DELIVERY_BOUND + 1 && !late[ray]) begin
          late[ray] = 1;
          fail($sformatf("ray %0d got no node line within %0d cycles of its R beat in cycle %0d (line %s, bt%0d, where looping rays sent %0d lines meanwhile)",
                         ray, DELIVERY_BOUND, beat_cycle[ray], line_name(next_line[ray]), port_of[ray],
                         loop_lines_at[port_of[ray]] - beat_loop_lines[ray]));
        end
      end
      if (watched_ray >= 0 && cycle == watched_beat + DELIVERY_BOUND + 1) begin
        if (loop_lines_at[0] - watched_loop_lines < LOOP_LINES_MIN)
          fail($sformatf("slice 0's looping rays sent only %0d node lines in the %0d cycles after ray %0d's R beat, fewer than %0d",
                         loop_lines_at[0] - watched_loop_lines, DELIVERY_BOUND, watched_ray, LOOP_LINES_MIN));
        else
          $display("note: slice 0's looping rays sent %0d node lines in the %0d cycles after ray %0d's R beat",
                   loop_lines_at[0] - watched_loop_lines, DELIVERY_BOUND, watched_ray);
      end
    end
  end

  // In case invalidate every ray in flight when CONTROL bit 1 reads 0 again
  // gets a node line, a leaf request or its done record soon after.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && resume_cycle >= 0 && cycle == resume_cycle + RESUME_BOUND) begin
      for (int ray = 0; ray < 1024; ray++)
        if (started[ray] && start_cycle[ray] <= resume_cycle && (!ended[ray] || end_cycle[ray] > resume_cycle)
            && progress_cycle[ray] <= resume_cycle)
          fail($sformatf("ray %0d got no node line, leaf request or done record within %0d cycles after CONTROL bit 1 read 0 in cycle %0d",
                         ray, RESUME_BOUND, resume_cycle));
    end
  end

  // register port
  int last_ack = -10;

  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int raised;
    int waited;
    while (cycle < last_ack + 2)
      @(negedge clk);
    raised = cycle;
    cfg_req = 1;
    cfg_write = is_write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 20);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for the %s of %h raised in cycle %0d", is_write ? "write" : "read", address, raised));
    result = cfg_rdata;
    last_ack = cycle;
    if (trace)
      $display("trace %0d: %s of %h raised in cycle %0d acknowledged, data %h", cycle, is_write ? "write" : "read",
               address, raised, is_write ? data : result);
    @(negedge clk);
    cfg_req = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  // The low word goes to the staging register first, and the high word
  // writes the whole descriptor (Interface, section Register port).
  task automatic load_descriptor(input logic [6:0] treelet, input logic [33:0] base);
    logic [63:0] word;
    word = descriptor(base, 24'h10_0000);
    write_register(TREELET_LO + 12'(8 * treelet), word[31:0]);
    write_register(TREELET_HI + 12'(8 * treelet), word[63:32]);
    treelet_base[treelet] = base;
  endtask

  task automatic wait_for_rays(input int limit);
    while (cycle < limit && (queue_head != queue_tail || ended_count != started_count))
      @(negedge clk);
  endtask

  // end of a run
  function automatic void report_unfinished();
    int shown;
    shown = 0;
    for (int ray = 0; ray < 1024; ray++) begin
      if (started[ray] && !ended[ray]) begin
        shown++;
        if (shown <= 12)
          fail($sformatf("ray %0d started in cycle %0d got no done record (bt%0d slot %0d, %0d node lines, %s)", ray,
                         start_cycle[ray], port_of[ray], slot_of[ray], lines_of[ray],
                         line_out[ray] ? "hit result outstanding"
                         : line_owed[ray] ? $sformatf("waiting for line %s", line_name(next_line[ray]))
                         : "no line due"));
      end
    end
    if (shown > 12)
      fail($sformatf("%0d more rays got no done record", shown - 12));
    if (queue_head != queue_tail)
      fail($sformatf("%0d ray starts never taken", queue_tail - queue_head));
  endfunction

  function automatic void finish_run();
    string upper;
    report_unfinished();
    upper = case_name.toupper();
    $display("%s: %0d cycles, %0d rays started, %0d ended, node lines %0d %0d %0d %0d, %0d reads, %0d error beats",
             case_name, cycle, started_count, ended_count, lines_at[0], lines_at[1], lines_at[2], lines_at[3], ar_count,
             error_beats);
    if (longest_wait >= 0)
      $display("%s: longest wait from a chain line's R beat to its node line %0d cycles (ray %0d, bt%0d)", case_name,
               longest_wait, longest_wait_ray, port_of[longest_wait_ray]);
    if (failures == 0)
      $display("CREDITS %s PASS", upper);
    else
      $display("CREDITS %s FAIL (%0d failures)", upper, failures);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cycle == run_limit) begin
      fail($sformatf("timeout: the run did not end by cycle %0d", run_limit));
      finish_run();
    end
  end

  // cases
  task automatic run_starve();
    load_descriptor(LOOP_TREELET, LOOP_BASE);
    write_register(CONTROL, 32'h1);
    for (int i = 0; i < LOOP_RAYS; i++)
      enqueue(FIRST_LOOP_RAY + i, LOOP_TREELET, LOOP_ROOT, FIRST_START);
    for (int i = 0; i < CHAIN_RAYS; i++)
      enqueue(FIRST_CHAIN_RAY + i, LOOP_TREELET, CHAIN_FIRST + 24'(i * 24'h1000), FIRST_START);
  endtask

  task automatic run_invalidate();
    logic [31:0] value;
    int write_ack;
    // Raise the write at the first cycle from INVALIDATE_AT with a read
    // outstanding, so that the invalidate meets a fill in progress.
    while (cycle < INVALIDATE_AT || (cycle < INVALIDATE_LATEST && reads_outstanding() == 0))
      @(negedge clk);
    $display("note: CONTROL = 3 raised in cycle %0d with %0d reads outstanding at the L1", cycle, reads_outstanding());
    write_register(CONTROL, 32'h3);
    write_ack = last_ack;
    do
      access(0, CONTROL, 0, value);
    while (value[1] !== 1'b0 && cycle < write_ack + INVALIDATE_BOUND);
    if (value[1] !== 1'b0) begin
      fail($sformatf("CONTROL bit 1 still reads 1 in cycle %0d, %0d cycles after the write of 3 acknowledged in cycle %0d",
                     last_ack, last_ack - write_ack, write_ack));
      finish_run();
    end
    $display("note: CONTROL bit 1 reads 0 in cycle %0d, %0d cycles after the write's cfg_ack", last_ack,
             last_ack - write_ack);
    if (value[0] !== 1'b1)
      fail($sformatf("CONTROL reads %h in cycle %0d, enable lost by the invalidate", value, last_ack));
    resume_cycle = last_ack;
    while (cycle <= resume_cycle + RESUME_BOUND)
      @(negedge clk);

    // every line misses once after the sweep (Interface, section Invalidate)
    if (loop_lines_after_resume > 0 && ar_cycle_of(LOOP_BASE + 34'(LOOP_ROOT), write_ack) < 0)
      fail($sformatf("looping rays got %0d node lines after the invalidate, but line %s was not read again",
                     loop_lines_after_resume, line_name(LOOP_BASE + 34'(LOOP_ROOT))));
    else
      $display("note: line %s read again in cycle %0d after the invalidate", line_name(LOOP_BASE + 34'(LOOP_ROOT)),
               ar_cycle_of(LOOP_BASE + 34'(LOOP_ROOT), write_ack));
  endtask

  task automatic run_error();
    int limit;
    load_descriptor(ERROR_TREELET, ERROR_BASE);
    write_register(CONTROL, 32'h1);
    status_expected[FAILING_RAY] = 2'b01;
    enqueue(FAILING_RAY, ERROR_TREELET, ERROR_ROOT, FIRST_START);
    limit = FIRST_START + ERROR_BOUND;
    while (!ended[FAILING_RAY] && cycle < limit)
      @(negedge clk);
    if (!ended[FAILING_RAY]) begin
      fail($sformatf("ray %0d got no done record by cycle %0d (its root line %s read in cycle %0d)", FAILING_RAY,
                     limit, line_name(ERROR_BASE + 34'(ERROR_ROOT)), ar_cycle_of(ERROR_BASE + 34'(ERROR_ROOT))));
      finish_run();
    end
    if (port_of[FAILING_RAY] != 0)
      fail($sformatf("ray %0d went to slice %0d, expected slice 0", FAILING_RAY, port_of[FAILING_RAY]));

    // Only the rays waiting on the failed line end, and the slice goes on
    // with its other rays (Interface, section Lines and fill entries).
    // A few cycles after the done record the failed ray's slot is free
    // again, so the next start goes to slice 0.
    repeat (ERROR_GAP) @(negedge clk);
    enqueue(LATER_RAY, ERROR_TREELET, LEAF_ROOT, cycle + 1);
    while (!started[LATER_RAY])
      @(negedge clk);
    limit = start_cycle[LATER_RAY] + ERROR_BOUND;
    while (!ended[LATER_RAY] && cycle < limit)
      @(negedge clk);
    if (port_of[LATER_RAY] != 0)
      fail($sformatf("ray %0d went to slice %0d, expected slice 0 with every slot free", LATER_RAY,
                     port_of[LATER_RAY]));
    if (!ended[LATER_RAY]) begin
      if (ar_cycle_of(ERROR_BASE + 34'(LEAF_ROOT)) < 0)
        fail($sformatf("ray %0d started in cycle %0d: no AR for its root line %s within %0d cycles", LATER_RAY,
                       start_cycle[LATER_RAY], line_name(ERROR_BASE + 34'(LEAF_ROOT)), ERROR_BOUND));
      else if (lines_of[LATER_RAY] == 0)
        fail($sformatf("ray %0d started in cycle %0d: its root line %s was read in cycle %0d, but no node line on bt0 within %0d cycles",
                       LATER_RAY, start_cycle[LATER_RAY], line_name(ERROR_BASE + 34'(LEAF_ROOT)),
                       ar_cycle_of(ERROR_BASE + 34'(LEAF_ROOT)), ERROR_BOUND));
      else
        fail($sformatf("ray %0d started in cycle %0d: no done record within %0d cycles", LATER_RAY,
                       start_cycle[LATER_RAY], ERROR_BOUND));
      finish_run();
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    if (case_name == "starve" || case_name == "invalidate") begin
      line_grants[0] = 2;
    end else if (case_name == "error") begin
      line_grants[0] = 1;
      run_limit = 1000;
    end else begin
      $display("FAIL credits: +case=%s is none of starve, invalidate and error", case_name);
      $finish;
    end

    repeat (10) @(negedge clk);
    released = 1;
    while (cycle < 2)
      @(negedge clk);
    if (case_name == "error") begin
      run_error();
    end else begin
      run_starve();
      if (case_name == "invalidate")
        run_invalidate();
    end
    wait_for_rays(run_limit);
    repeat (20) @(negedge clk);
    for (int ray = FIRST_CHAIN_RAY; ray < FIRST_CHAIN_RAY + CHAIN_RAYS; ray++)
      if (case_name == "starve" && beat_cycle[ray] >= 0)
        fail($sformatf("ray %0d never got line %s after its R beat in cycle %0d", ray, line_name(next_line[ray]),
                       beat_cycle[ray]));
    if (case_name == "starve" && watched_ray < 0) begin
      int missing;
      missing = -1;
      for (int ray = FIRST_CHAIN_RAY; ray < FIRST_CHAIN_RAY + CHAIN_RAYS; ray++)
        if (port_of[ray] == 0 && missing < 0)
          missing = ray;
      if (missing < 0)
        fail("none of the rays with missing roots went to slice 0");
      else
        fail($sformatf("ray %0d went to slice 0, but no R beat of its root line was seen while it waited", missing));
    end
    finish_run();
  end

endmodule
