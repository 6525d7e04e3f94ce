Sticky ERROR flag at bit 1 of each port's CONTROL, set by an access to an unmapped address and cleared by a CONTROL write, for software that lost the error response on the ring.

--- a/rtl/trc_port_regs.sv
+++ b/rtl/trc_port_regs.sv
@@ -115,6 +115,22 @@
     end
   end
 
+  // ERROR FLAG
+  // Sticky until a CONTROL write completes, so that software finds an access
+  // to an unmapped address after the ring has lost the response word.
+
+  logic error_seen;
+
+  always_ff @(posedge clk_ring) begin
+    if (ring_reset) begin
+      error_seen <= 1'b0;
+    end else if (control_write) begin
+      error_seen <= 1'b0;
+    end else if (access_valid && access_error) begin
+      error_seen <= 1'b1;
+    end
+  end
+
   // ACCESS RESPONSE
 
   logic [15:0] status_header_errors;
@@ -133,7 +149,7 @@
       access_read_data = ID_BASE | {30'd0, port_id};
     end else if (is_control) begin
       access_done = !access_write || control_done;
-      access_read_data = {31'd0, report_enable_ring};
+      access_read_data = {30'd0, error_seen, report_enable_ring};
     end else if (is_status) begin
       access_done = access_write || status_done;
       case (access_address)
--- a/tb/trc_tb.sv
+++ b/tb/trc_tb.sv
@@ -1286,8 +1286,14 @@
       ring_error(1, TOP, (i == 0) ? 8'h0A : (i == 1) ? 8'h7F : 8'hFF, "unmapped top write");
     end
     for (int p = 0; p < PORTS; p++) begin
+      ring_expect(p + 1, PORT_CONTROL, 1, "CONTROL ahead of an unmapped access");
       ring_error(0, p + 1, 8'h06, "unmapped port read");
+      ring_expect(p + 1, PORT_CONTROL, 3, "CONTROL error flag after an unmapped read");
+      ring_write(p + 1, PORT_CONTROL, 1);
+      ring_expect(p + 1, PORT_CONTROL, 1, "CONTROL error flag after a CONTROL write");
       ring_error(1, p + 1, 8'hC3, "unmapped port write");
+      ring_expect(p + 1, PORT_CONTROL, 3, "CONTROL error flag after an unmapped write");
+      ring_write(p + 1, PORT_CONTROL, 1);
     end
     for (int node = 5; node < 8; node++) begin
       ring_access(pick(2), node, pick(256), random_next(random_state), response, lost);
