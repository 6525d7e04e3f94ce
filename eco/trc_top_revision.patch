Metal revision 1 of release 1.2: the ID register's revision field reads 0x11, and the testbench expects it.

--- a/rtl/trc_top_regs.sv
+++ b/rtl/trc_top_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [7:0] ADDRESS_MEM_ERRORS = 8'h09;
 
   localparam logic [23:0] ID_NAME = 24'h54_5243;   // "TRC"
-  localparam logic [7:0] REVISION = 8'h10;         // base layers 1, metal 0
+  localparam logic [7:0] REVISION = 8'h11;         // base layers 1, metal 1
   localparam logic [25:0] BUF_SIZE_RESET = 26'h400;   // 0x10000 bytes
   localparam logic [15:0] FLUSH_IDLE_RESET = 16'd256;
 
--- a/tb/trc_tb.sv
+++ b/tb/trc_tb.sv
@@ -2061,7 +2061,7 @@
     power_on();
 
     // reset values
-    ring_expect(TOP, TOP_ID, 32'h54524310, "ID");
+    ring_expect(TOP, TOP_ID, 32'h54524311, "ID");
     ring_expect(TOP, TOP_RATE, 1, "RATE");
     ring_expect(TOP, TOP_SINK, 1, "SINK");
     ring_expect(TOP, TOP_BUF_BASE, 0, "BUF_BASE");
@@ -2093,7 +2093,7 @@
       check_read_only(p + 1, PORT_OVERFLOWS, 0, "OVERFLOWS");
       check_read_only(p + 1, PORT_LOSSES, 0, "LOSSES");
     end
-    check_read_only(TOP, TOP_ID, 32'h54524310, "ID");
+    check_read_only(TOP, TOP_ID, 32'h54524311, "ID");
     check_read_only(TOP, TOP_STATUS, 1, "STATUS");
     check_read_only(TOP, TOP_BUF_OFFSET, 0, "BUF_OFFSET");
     check_read_only(TOP, TOP_DROPPED, 0, "DROPPED");
