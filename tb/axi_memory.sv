`timescale 1ns/1ps

module axi_memory
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  input  int           latency_min,
  input  int           latency_max,
  input  logic         reorder,
  input  int           accept_percent,
  input  int           beat_gap,
  input  logic [31:0]  seed,

  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  output int           outstanding,
  output int           errors
);

  logic [79:0] image_words [2 * IMAGE_LINES];
  logic [33:0] setup [8];
  logic [33:0] error_lines [MAX_ERRORS];
  logic [33:0] image_base;
  int image_size;
  bit error_line [IMAGE_LINES] = '{default: 0};

  logic pending [FILL_ENTRIES];
  logic [33:0] pending_line [FILL_ENTRIES];
  logic [31:0] pending_ready [FILL_ENTRIES];
  int pending_order [FILL_ENTRIES];
  int arrivals;
  int last_beat;
  int error_beats;
  logic [31:0] random_state;

  logic address_waiting;
  logic [5:0] waiting_id;
  logic [39:0] waiting_address;

  initial begin
    string test;
    errors = 0;
    error_beats = 0;
    outstanding = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    if (!$value$plusargs("test=%s", test))
      test = "virus";
    $readmemh({CASES, test, "/setup.hex"}, setup);
    $readmemh({CASES, test, "/image.hex"}, image_words);
    $readmemh({CASES, test, "/errors.hex"}, error_lines);
    image_base = setup[0];
    image_size = int'(setup[1]);
    for (int i = 0; i < int'(setup[5]); i++)
      if (index_of(error_lines[i]) >= 0)
        error_line[index_of(error_lines[i])] = 1;
  end

  function automatic int index_of(logic [33:0] line);
    logic [33:0] offset;
    offset = line - image_base;
    return (offset < image_size) ? int'(offset) : -1;
  endfunction

  function automatic int draw(int limit);
    random_state = next_random(random_state);
    return (limit > 0) ? int'(random_state % limit) : 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      foreach (pending[i])
        pending[i] = 0;
      outstanding = 0;
      arrivals = 0;
      last_beat = -1000;
      address_waiting = 0;
      random_state = seed;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin

      // read address
      if (address_waiting && (arvalid !== 1'b1 || arid !== waiting_id || araddr !== waiting_address)) begin
        errors++;
        $display("BENCH FAIL cycle %0d: AR changed or dropped before arready", cycle);
      end
      address_waiting = (arvalid === 1'b1) && !arready;
      waiting_id = arid;
      waiting_address = araddr;
      if (arvalid === 1'b1 && arready) begin
        if (arlen !== 8'd0 || arsize !== 3'd6 || arburst !== 2'd1 || araddr[5:0] !== 6'd0) begin
          errors++;
          $display("BENCH FAIL cycle %0d: AR with len %0d size %0d burst %0d address %h", cycle, arlen, arsize, arburst, araddr);
        end
        if (pending[arid]) begin
          errors++;
          $display("BENCH FAIL cycle %0d: ARID %0d reused while its read is outstanding", cycle, arid);
        end
        pending[arid] = 1;
        pending_line[arid] = araddr[39:6];
        pending_ready[arid] = cycle + 1 + latency_min + draw(latency_max - latency_min + 1);
        pending_order[arid] = arrivals++;
        outstanding++;
      end
      arready <= (cycle >= 16) && (draw(100) < accept_percent);

      // read data
      if (rvalid && rready === 1'b1) begin
        pending[rid] = 0;
        outstanding--;
        last_beat = cycle;
      end
      if (!rvalid || rready === 1'b1) begin
        int chosen;
        int candidates;
        chosen = -1;
        candidates = 0;
        if (int'(cycle) + 1 - last_beat > beat_gap) begin
          for (int id = 0; id < FILL_ENTRIES; id++) begin
            if (pending[id] && pending_ready[id] <= cycle + 1) begin
              candidates++;
              if (reorder) begin
                if (draw(candidates) == 0)
                  chosen = id;
              end else if (chosen < 0 || pending_order[id] < pending_order[chosen]) begin
                chosen = id;
              end
            end
          end
        end
        if (chosen >= 0) begin
          int index;
          index = index_of(pending_line[chosen]);
          rvalid <= 1;
          rlast <= 1;
          rid <= chosen[5:0];
          if (index >= 0 && error_line[index]) begin
            rresp <= (error_beats % 2 == 0) ? 2'd2 : 2'd3;
            rdata <= {8{64'hDEAD_BEEF_0BAD_F00D}};
            error_beats++;
          end else if (index >= 0) begin
            rresp <= (draw(4) == 0) ? 2'd1 : 2'd0;
            rdata <= node_line(image_words[2 * index], image_words[2 * index + 1][48:0]);
          end else begin
            rresp <= 2'd0;
            rdata <= {16{32'hBAD0_11E5}};
          end
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end
    end
  end

endmodule
