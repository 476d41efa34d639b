--- a/rtl/top_registers.v
+++ b/rtl/top_registers.v
@@ -183,7 +183,7 @@
     // read data
     // REVISION: bits [15:8] major and [7:0] minor release. Every later change
     // of the released layout changes this value.
-    localparam [31:0] REVISION = 32'h0000_0103;
+    localparam [31:0] REVISION = 32'h0000_0104;
     reg [31:0] read_value;
 
     always @(*) begin
