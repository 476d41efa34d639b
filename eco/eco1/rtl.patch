--- a/rtl/top_registers.v
+++ b/rtl/top_registers.v
@@ -58,6 +58,7 @@
     wire [9:0] word;
     wire is_control;
     wire is_status;
+    wire is_revision;
     wire is_counter;
     wire is_table;
     wire [2:0] counter_index;
@@ -66,6 +67,7 @@
     assign word = addr_q[11:2];
     assign is_control = word == 10'd0;
     assign is_status = word == 10'd1;
+    assign is_revision = word == 10'd2;
     assign is_counter = word >= 10'd4 && word <= 10'd11;
     assign is_table = word[9:8] == 2'b10;
     assign counter_index = word[2:0] - 3'd4;
@@ -93,10 +95,11 @@
 
     assign table_wdata = {wdata_q, staging};
 
-    // control
+    // control: ray starts stay disabled after every reset until software,
+    // having loaded the treelet table, writes bit 0
     always @(posedge clk) begin
         if (!rst_n) begin
-            enable <= 1'b1;
+            enable <= 1'b0;
         end else if (write_accept & is_control) begin
             enable <= wdata_q[0];
         end
@@ -178,6 +181,9 @@
     );
 
     // read data
+    // REVISION: bits [15:8] major and [7:0] minor release. Every later change
+    // of the released layout changes this value.
+    localparam [31:0] REVISION = 32'h0000_0102;
     reg [31:0] read_value;
 
     always @(*) begin
@@ -188,6 +194,9 @@
         if (is_status) begin
             read_value = {14'd0, parked_present, sweep_busy, rays_in_flight, 1'b0, entries_in_use};
         end
+        if (is_revision) begin
+            read_value = REVISION;
+        end
         if (is_counter) begin
             read_value = counts[32 * counter_index +: 32];
         end
