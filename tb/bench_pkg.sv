`timescale 1ns/1ps

package bench_pkg;

  localparam int RAYS = 25;
  localparam int SLICES = 4;
  localparam int START_CREDITS = 4;
  localparam int FILL_ENTRIES = 64;
  localparam int IMAGE_LINES = 8192;
  localparam int MAX_JOBS = 1024;
  localparam int MAX_NODES = 32768;
  localparam int MAX_LEAVES = 32768;
  localparam int MAX_ERRORS = 64;
  localparam int MAX_PHASES = 8;
  localparam int MAX_READS = 256;
  localparam int JOB_FIELDS = 12;

  // The bench runs from the project's root and reads its cases there.
  localparam string CASES = "tests/cases/";

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] REVISION = 12'h008;
  localparam logic [11:0] LINES = 12'h010;
  localparam logic [11:0] HITS = 12'h014;
  localparam logic [11:0] MISSES = 12'h018;
  localparam logic [11:0] MERGES = 12'h01C;
  localparam logic [11:0] PARKS = 12'h020;
  localparam logic [11:0] OVERFLOWS = 12'h024;
  localparam logic [11:0] ERRORS = 12'h028;
  localparam logic [11:0] DONE = 12'h02C;
  localparam logic [11:0] TREELET_LO = 12'h800;
  localparam logic [11:0] TREELET_HI = 12'h804;

  // REVISION of this release: major 2, minor 1
  localparam logic [31:0] RELEASE_REVISION = 32'h0000_0201;

  // box-test unit behaviour, shared with the reference model
  function automatic logic [2:0] order_key(logic [9:0] ray);
    return ray[2:0] ^ ray[5:3] ^ ray[8:6];
  endfunction

  function automatic logic [7:0] hit_hash(logic [9:0] ray, logic [33:0] line);
    logic [63:0] x;
    x = {20'b0, ray, line};
    x = x * 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    return x[7:0] | x[15:8];
  endfunction

  // The image gives each line's header and its bits [127:80], which hold the
  // occupied mask and the line's own address because the box-test unit sees
  // only the data. Bit 48 of the planes word chooses 1010 or 0101 for the
  // rest of the line.
  function automatic logic [511:0] node_line(logic [79:0] header, logic [48:0] planes);
    logic [511:0] data;
    data = planes[48] ? {64{8'hAA}} : {64{8'h55}};
    data[79:0] = header;
    data[127:80] = planes[47:0];
    return data;
  endfunction

  // visits of a ray in a loop phase, after which the box-test unit hits
  // only leaves
  function automatic int loop_visits(logic [9:0] ray);
    return 32 * int'(ray[9:7]) + int'(ray[2:0]);
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_of(string name, int instance_number);
    logic [31:0] seed;
    seed = 32'h2545_F491 + instance_number * 32'h9E37_79B9;
    for (int i = 0; i < name.len(); i++)
      seed = (seed ^ name[i]) * 32'h0100_0193;
    return next_random(seed);
  endfunction

endpackage
