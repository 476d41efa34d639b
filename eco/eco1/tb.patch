--- a/tb/README.rst
+++ b/tb/README.rst
@@ -123,6 +123,11 @@
      - No transfer without a credit, no more than 4 start credits and
        ``RAYS`` hit-result credits held, no block credit before cycle 17, no
        start credit before cycle 129 or while ``STATUS`` shows the reset sweep.
+       After each reset no start credit comes before the ``cfg_ack`` of the
+       first ``CONTROL`` write of bit 0, which is checked in every cycle.
+       With no ray queued, exactly 4 start credits follow, one a cycle from
+       that acknowledge, or from cycle 136 for a write raised in cycle 1 or
+       during the sweep.
        While ``rst_n`` is low, a block credit fails from the fifth cycle on and
        is only noted before, because the block's reset lags the pin by up to
        4 cycles.
@@ -134,7 +139,8 @@
      - ``ARLEN`` 0, ``ARSIZE`` 6, ``ARBURST`` 1, aligned addresses inside the
        image, no ARID reused while outstanding, AR held until accepted.
    * - register port
-     - ``cfg_ack`` only during a request and for one cycle.
+     - ``cfg_ack`` only during a request and for one cycle. ``REVISION``
+       reads ``0x0000_0102``.
    * - reads
      - Where the model knows them, the number of AXI reads of each line in a
        phase.
@@ -158,6 +164,13 @@
 ``+period_ns=1.111`` added. The watchdog stops a run at its cycle limit, or
 after 6000 cycles without a transfer while rays are in flight.
 
+Each run begins with the sequence that software follows after a reset. The
+bench reads ``REVISION`` in cycle 1, waits for the reset sweep to end and
+checks the reset values (``CONTROL``, ``STATUS`` and every counter 0). It
+then loads the treelet table, and only then writes ``CONTROL`` bit 0, which
+grants the first start credits. Every later reset is followed in the same
+order, except the last two of the ``reset`` run.
+
 .. list-table::
    :header-rows: 1
    :widths: 16 58 26
@@ -224,16 +237,22 @@
        must still finish within 4000 cycles.
      - none
    * - ``+test=registers``
-     - Reset values, unlisted addresses, address bits [1:0], every descriptor
-       word, the staging register, counter clears one by one, a warm pass
-       without misses, an invalidate while idle and one during traffic, and
-       the enable bit. Then, after another invalidate, single-line rays one
+     - A wait of 400 cycles with the enable not yet written, reset values,
+       unlisted addresses, address bits [1:0], every descriptor word, the
+       staging register, counter clears one by one, a warm pass without
+       misses, and writes to ``REVISION``, which must be acknowledged and
+       leave it, ``CONTROL``, ``STATUS``, the counters and the table as they
+       were. Then an invalidate while idle and one during traffic, and the
+       enable bit. Then, after another invalidate, single-line rays one
        after another on lines A, B, A, B, C, A, B of two sets in every bank,
        whose reads show the replacement order.
      - none
    * - ``+test=reset``
      - Reset while rays and reads are in flight, a ``CONTROL`` read raised
-       in cycle 1, then 80 rays.
+       in cycle 1 that must return 0, a wait of 400 cycles after the sweep
+       with the enable not yet written, then 80 rays. Then two more resets,
+       with the enable written in cycle 1 and in cycle 64, during the sweep,
+       and the first start credit in cycle 136 after each.
      - none
 
 Every run also prints ``FIGURE cycles``.
@@ -250,8 +269,10 @@
 ----------
 
 ``python3 model/refmodel.py`` (``make cases``) writes every run's folder in
-``tests/cases``, and the bench reads them with ``$readmemh``. Every file
-begins with a comment line naming that command.
+``tests/cases``. The bench runs from the project's root and reads them with
+``$readmemh`` from ``build/eco1/src/tests/cases``, the copy of the sources
+that the ECO's patches are applied to. Every file begins with a comment line
+naming that command.
 
 .. list-table::
    :header-rows: 1
--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -65,9 +65,9 @@
     rlast = 0;
     if (!$value$plusargs("test=%s", test))
       test = "virus";
-    $readmemh({"tests/cases/", test, "/setup.hex"}, setup);
-    $readmemh({"tests/cases/", test, "/image.hex"}, image_words);
-    $readmemh({"tests/cases/", test, "/errors.hex"}, error_lines);
+    $readmemh({CASES, test, "/setup.hex"}, setup);
+    $readmemh({CASES, test, "/image.hex"}, image_words);
+    $readmemh({CASES, test, "/errors.hex"}, error_lines);
     image_base = setup[0];
     image_size = int'(setup[1]);
     for (int i = 0; i < int'(setup[5]); i++)
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -15,9 +15,14 @@
   localparam int MAX_READS = 256;
   localparam int JOB_FIELDS = 12;
 
+  // The bench runs from the project's root, and the cases of the ECO are
+  // written into its patched copy of the sources.
+  localparam string CASES = "build/eco1/src/tests/cases/";
+
   // register map
   localparam logic [11:0] CONTROL = 12'h000;
   localparam logic [11:0] STATUS = 12'h004;
+  localparam logic [11:0] REVISION = 12'h008;
   localparam logic [11:0] LINES = 12'h010;
   localparam logic [11:0] HITS = 12'h014;
   localparam logic [11:0] MISSES = 12'h018;
@@ -29,6 +34,9 @@
   localparam logic [11:0] TREELET_LO = 12'h800;
   localparam logic [11:0] TREELET_HI = 12'h804;
 
+  // REVISION from release 1.2 on
+  localparam logic [31:0] RELEASE_REVISION = 32'h0000_0102;
+
   // box-test unit behaviour, shared with the reference model
   function automatic logic [2:0] order_key(logic [9:0] ray);
     return ray[2:0] ^ ray[5:3] ^ ray[8:6];
--- a/tb/node_addresser_tb.sv
+++ b/tb/node_addresser_tb.sv
@@ -382,6 +382,9 @@
   int line_complements [SLICES];
   int first_start_credit = 0;
   int last_start_credit = 0;
+  int start_credits_seen = 0;
+  int enable_raised = -1;
+  logic request_before = 0;
   int low_cycles = 0;
   bit x_armed = 0;
 
@@ -692,12 +695,29 @@
           credit_in_reset($sformatf("bt%0d_hit_ready", n));
     end
     low_cycles <= (rst_n === 1'b0) ? low_cycles + 1 : 0;
+
+    // first CONTROL write of bit 0 after each reset, raised at the pins
+    if (rst_n !== 1'b1) begin
+      enable_raised = -1;
+      start_credits_seen = 0;
+      last_start_credit = 0;
+    end else if (cfg_req === 1'b1 && !request_before && cfg_write === 1'b1 && cfg_addr[11:2] == 10'd0
+                 && cfg_wdata[0] === 1'b1 && enable_raised < 0) begin
+      enable_raised = cycle;
+    end
+    request_before = (rst_n === 1'b1) && (cfg_req === 1'b1);
+
     if (disp_start_ready === 1'b1 && rst_n === 1'b1) begin
       if (cycle < 129)
         fail("ray-start credit before a 128-cycle invalidate sweep can have ended");
+      if (enable_raised < 0)
+        fail("ray-start credit before CONTROL bit 0 was written after the reset");
+      else if (cycle < enable_raised + 3)
+        fail($sformatf("ray-start credit before the cfg_ack of the CONTROL write raised in cycle %0d", enable_raised));
       if (first_start_credit == 0)
         first_start_credit = cycle;
       last_start_credit = cycle;
+      start_credits_seen++;
     end
   end
 
@@ -770,6 +790,10 @@
       fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
   endtask
 
+  // Software loads the treelet table before it lets rays start, so the
+  // first load after each reset ends with the enable.
+  bit starts_enabled = 0;
+
   task automatic program_table(input int phase);
     for (int treelet = 0; treelet < 128; treelet++) begin
       logic [63:0] word;
@@ -782,10 +806,41 @@
         table_known[treelet] = 1;
       end
     end
+    if (!starts_enabled)
+      enable_starts();
   endtask
 
-  // reset with the partners
-  task automatic reset_block(input bit read_in_cycle_one);
+  // ray-start enable
+  task automatic enable_starts();
+    logic [31:0] data;
+    int raised, acked;
+    regs.access(1, CONTROL, 32'h1, data, raised, acked);
+    starts_enabled = 1;
+    expect_start_grants(raised + 3, $sformatf("CONTROL write raised in cycle %0d", raised));
+  endtask
+
+  // With no ray queued, the block grants its 4 start credits in the 4 cycles
+  // from the first one and no more.
+  task automatic expect_start_grants(input int first, input string after);
+    while (int'(cycle) < first + 2 * START_CREDITS)
+      @(negedge clk);
+    if (start_credits_seen == 0) begin
+      fail($sformatf("no ray-start credit by cycle %0d after the %s, expected the first in cycle %0d",
+                     cycle, after, first));
+    end else begin
+      $display("%s: %0d ray-start credits in cycles %0d to %0d after the %s", test, start_credits_seen,
+               first_start_credit, last_start_credit, after);
+      if (first_start_credit != first || last_start_credit != first + START_CREDITS - 1
+          || start_credits_seen != START_CREDITS)
+        fail($sformatf("%0d ray-start credits in cycles %0d to %0d after the %s, expected %0d in cycles %0d to %0d",
+                       start_credits_seen, first_start_credit, last_start_credit, after, START_CREDITS,
+                       first, first + START_CREDITS - 1));
+    end
+  endtask
+
+  // reset with the partners, and an access raised in cycle 1 if asked for
+  task automatic reset_block(input bit access_in_cycle_one, input bit is_write, input logic [11:0] address,
+                             input logic [31:0] value);
     logic [31:0] data;
     int raised, acked;
     @(negedge clk);
@@ -795,13 +850,14 @@
     @(negedge clk);
     foreach (table_known[i])
       table_known[i] = 0;
+    starts_enabled = 0;
     clear_expectations();
-    if (read_in_cycle_one) begin
-      regs.access(0, CONTROL, 0, data, raised, acked);
+    if (access_in_cycle_one) begin
+      regs.access(is_write, address, value, data, raised, acked);
       if (raised != 1)
-        fail($sformatf("testbench raised the first read in cycle %0d, not cycle 1", raised));
-      if (data !== 32'h1)
-        fail($sformatf("CONTROL read raised in cycle 1 returns %h, expected 00000001", data));
+        fail($sformatf("testbench raised the first access in cycle %0d, not cycle 1", raised));
+      if (!is_write && data !== value)
+        fail($sformatf("read of register %h raised in cycle 1 returns %h, expected %h", address, data, value));
     end
   endtask
 
@@ -820,16 +876,15 @@
     if (sweep_seen_raised < 0)
       fail("STATUS never showed the reset sweep in progress");
     repeat (20) @(negedge clk);
-    if (first_start_credit == 0)
-      fail("no ray-start credit 20 cycles after the reset sweep ended");
-    else if (first_start_credit <= sweep_seen_raised)
+    if (first_start_credit != 0 && first_start_credit <= sweep_seen_raised)
       fail($sformatf("ray-start credit in cycle %0d, but a STATUS read raised in cycle %0d shows the sweep in progress",
                      first_start_credit, sweep_seen_raised));
   endtask
 
   task automatic expect_reset_values();
-    expect_register(CONTROL, 32'h1, "after reset");
+    expect_register(CONTROL, 32'h0, "after reset");
     expect_register(STATUS, 32'h0, "after the reset sweep");
+    expect_register(REVISION, RELEASE_REVISION, "after reset");
     for (logic [11:0] address = LINES; address <= DONE; address += 4)
       expect_register(address, 32'h0, "counter after reset");
   endtask
@@ -972,7 +1027,7 @@
   endfunction
 
   task automatic start_up();
-    reset_block(0);
+    reset_block(1, 0, REVISION, RELEASE_REVISION);
     wait_for_sweep();
     expect_reset_values();
   endtask
@@ -990,6 +1045,7 @@
         write_register(TREELET_HI + 12'(8 * treelet), treelet_words[treelet][63:32]);
       end
     end
+    enable_starts();
     clear_reads();
     loop = 1;
     push_phase(0);
@@ -1311,11 +1367,17 @@
   task automatic run_registers();
     logic [31:0] data;
     logic [31:0] values [8];
-    logic [11:0] unlisted [7] = '{12'h008, 12'h00C, 12'h030, 12'h3FC, 12'h7FC, 12'hC00, 12'hFFC};
+    logic [11:0] unlisted [6] = '{12'h00C, 12'h030, 12'h3FC, 12'h7FC, 12'hC00, 12'hFFC};
+    logic [31:0] revision_writes [2] = '{~RELEASE_REVISION, 32'h0};
     int raised, acked, waited, started_before;
 
+    // enable left unwritten
+    repeat (400) @(negedge clk);
+    expect_register(CONTROL, 32'h0, "CONTROL 400 cycles after the reset sweep");
+
     // decoding
-    expect_register(12'h003, 32'h1, "CONTROL at a byte address with bits [1:0] set");
+    expect_register(12'h003, 32'h0, "CONTROL at a byte address with bits [1:0] set");
+    expect_register(REVISION + 12'h3, RELEASE_REVISION, "REVISION at a byte address with bits [1:0] set");
     foreach (unlisted[i])
       expect_register(unlisted[i], 32'h0, "unlisted address");
 
@@ -1348,7 +1410,7 @@
       write_register(unlisted[i], 32'hFFFF_FFFF);
     foreach (unlisted[i])
       expect_register(unlisted[i], 32'h0, "unlisted address after a write");
-    expect_register(CONTROL, 32'h1, "CONTROL after writes to unlisted addresses");
+    expect_register(CONTROL, 32'h0, "CONTROL after writes to unlisted addresses");
     for (logic [11:0] address = LINES; address <= DONE; address += 4)
       expect_register(address, 32'h0, "counter after writes to unlisted addresses");
     expect_register(TREELET_HI + 12'(8 * 127), {1'b1, 5'b0, 26'(127 * 32'h0002_0409)}, "TREELET_HI[127] after writes to unlisted addresses");
@@ -1357,6 +1419,7 @@
     foreach (table_known[i])
       table_known[i] = 0;
     run_phase(0, "cold");
+    expect_register(12'h003, 32'h1, "CONTROL enabled, at a byte address with bits [1:0] set");
     for (int i = 0; i < 8; i++)
       read_register(LINES + 12'(4 * i), values[i]);
     if (values[0] == 0 || values[1] + values[2] == 0 || values[7] == 0)
@@ -1374,6 +1437,33 @@
     if (reads_seen != base_reads)
       fail($sformatf("%0d reads in the warm phase", reads_seen - base_reads));
 
+    // REVISION takes no write, and the writes reach no other register
+    expect_register(REVISION, RELEASE_REVISION, "REVISION after traffic");
+    for (int i = 0; i < 8; i++)
+      read_register(LINES + 12'(4 * i), values[i]);
+    foreach (revision_writes[k]) begin
+      string after;
+      after = $sformatf("after a write of %h to REVISION", revision_writes[k]);
+      regs.access(1, REVISION, revision_writes[k], data, raised, acked);
+      if (acked != raised + 3)
+        fail($sformatf("write of %h to REVISION raised in cycle %0d acknowledged in cycle %0d, expected %0d",
+                       revision_writes[k], raised, acked, raised + 3));
+      expect_register(REVISION, RELEASE_REVISION, {"REVISION ", after});
+      expect_register(CONTROL, 32'h1, {"CONTROL ", after});
+      expect_register(STATUS, 32'h0, {"STATUS ", after});
+      for (int i = 0; i < 8; i++)
+        expect_register(LINES + 12'(4 * i), values[i], $sformatf("counter %0d %s", i, after));
+
+      // an invalid descriptor's low word is whatever the staging register held
+      for (int treelet = 0; treelet < 128; treelet++) begin
+        if (table_word[treelet][63])
+          expect_register(TREELET_LO + 12'(8 * treelet), table_word[treelet][31:0],
+                          $sformatf("TREELET_LO[%0d] %s", treelet, after));
+        expect_register(TREELET_HI + 12'(8 * treelet), table_word[treelet][63:32],
+                        $sformatf("TREELET_HI[%0d] %s", treelet, after));
+      end
+    end
+
     // invalidate while idle
     status_sweep_seen = 0;
     write_register(CONTROL, 32'h3);
@@ -1445,6 +1535,8 @@
   endtask
 
   task automatic run_reset();
+    logic [31:0] data;
+    int raised, acked;
     program_table(0);
     clear_reads();
     push_phase(0);
@@ -1456,10 +1548,29 @@
     if (in_flight() == 0 || memory_outstanding == 0)
       fail("the reset did not fall in the middle of traffic");
 
-    reset_block(1);
+    // The enable was 1 before the reset, and it must stay 0 until written.
+    reset_block(1, 0, CONTROL, 32'h0);
     wait_for_sweep();
+    repeat (400) @(negedge clk);
+    expect_register(CONTROL, 32'h0, "CONTROL 400 cycles after the reset sweep");
     expect_reset_values();
     run_phase(1, "after reset");
+    expect_register(REVISION, RELEASE_REVISION, "REVISION after traffic");
+
+    // An enable written in cycle 1 or during the sweep takes effect when the
+    // sweep ends. The table is kept through a reset, so the enable may be
+    // written at once.
+    reset_block(1, 1, CONTROL, 32'h1);
+    wait_for_sweep();
+    expect_start_grants(136, "CONTROL write raised in cycle 1");
+    expect_register(CONTROL, 32'h1, "CONTROL written in cycle 1");
+
+    reset_block(0, 0, CONTROL, 32'h0);
+    while (cycle < 64)
+      @(negedge clk);
+    regs.access(1, CONTROL, 32'h1, data, raised, acked);
+    wait_for_sweep();
+    expect_start_grants(136, $sformatf("CONTROL write raised in cycle %0d, during the reset sweep", raised));
   endtask
 
   // Tasks act on the falling edge of clk, so that what they drive and read
@@ -1467,14 +1578,14 @@
   initial begin
     if (!$value$plusargs("test=%s", test))
       test = "virus";
-    $readmemh({"tests/cases/", test, "/setup.hex"}, setup);
-    $readmemh({"tests/cases/", test, "/image.hex"}, image_words);
-    $readmemh({"tests/cases/", test, "/treelets.hex"}, treelet_words);
-    $readmemh({"tests/cases/", test, "/jobs.hex"}, job_words);
-    $readmemh({"tests/cases/", test, "/nodes.hex"}, node_words);
-    $readmemh({"tests/cases/", test, "/leaves.hex"}, leaf_words);
-    $readmemh({"tests/cases/", test, "/phases.hex"}, phase_words);
-    $readmemh({"tests/cases/", test, "/reads.hex"}, read_words);
+    $readmemh({CASES, test, "/setup.hex"}, setup);
+    $readmemh({CASES, test, "/image.hex"}, image_words);
+    $readmemh({CASES, test, "/treelets.hex"}, treelet_words);
+    $readmemh({CASES, test, "/jobs.hex"}, job_words);
+    $readmemh({CASES, test, "/nodes.hex"}, node_words);
+    $readmemh({CASES, test, "/leaves.hex"}, leaf_words);
+    $readmemh({CASES, test, "/phases.hex"}, phase_words);
+    $readmemh({CASES, test, "/reads.hex"}, read_words);
     image_base = setup[0];
     image_size = int'(setup[1]);
     foreach (job_state[i]) begin
