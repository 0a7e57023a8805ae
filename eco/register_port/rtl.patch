--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -36,6 +36,7 @@
   logic        request_seen;
   logic        dev_busy;
   logic        dev_ack;
+  logic        request_rst_n;
 
   // synchronize the clk_dev reset state
   reset_sync u_dev_up_sync (
@@ -83,38 +84,53 @@
     end
   end
 
-  // Withdraw the request while clk_dev is in reset and issue it again once
-  // that side is idle, so that a clk_dev reset never leaves an access hanging.
+  // Issue the request once the held access is loaded, and again after a
+  // clk_dev reset once that side is idle, so that a clk_dev reset never
+  // leaves an access hanging.
   always_ff @(posedge clk_mgmt or negedge rst_mgmt_n) begin
     if (!rst_mgmt_n) begin
-      request <= 1'b0;
       pending <= 1'b0;
       reg_ack <= 1'b0;
     end else if (accept) begin
-      request <= dev_up;
       pending <= 1'b1;
     end else if (reg_ack) begin
+      pending <= 1'b0;
       if (!reg_req) begin
-        request <= 1'b0;
         reg_ack <= 1'b0;
-      end else if (!dev_up) begin
-        request <= 1'b0;
       end
-    end else if (pending) begin
-      if (!dev_up) begin
+    end else if (pending && dev_up && request && ack_seen) begin
+      reg_ack <= 1'b1;
+    end
+  end
+
+  // The request is cleared at once when either side enters reset. The
+  // synchronized clk_dev reset reaches it through u_dev_up_sync, which clears
+  // it while the clk_dev side is held in reset and releases it on clk_mgmt
+  // two cycles after that side leaves reset. The clk_dev side therefore never
+  // sees a request that was raised before its reset, and performs an access
+  // only when the clk_mgmt side issues it after the reset.
+  assign request_rst_n = rst_mgmt_n & dev_up;
+
+  always_ff @(posedge clk_mgmt or negedge request_rst_n) begin
+    if (!request_rst_n) begin
+      request <= 1'b0;
+    end else if (accept) begin
+      request <= 1'b1;
+    end else if (reg_ack) begin
+      if (!reg_req) begin
         request <= 1'b0;
-      end else if (request && ack_seen) begin
-        pending <= 1'b0;
-        reg_ack <= 1'b1;
-      end else if (!request && !busy_seen && !ack_seen) begin
-        request <= 1'b1;
       end
+    end else if (pending && !request && !busy_seen && !ack_seen) begin
+      request <= 1'b1;
     end
   end
 
-  // capture read data on acknowledge
+  // Capture read data while the acknowledge is on its way. A clk_dev reset
+  // clears dev_up and request at any time, so only reg_ack decides on them,
+  // and pending and the read data never see them. access_rdata has no reset
+  // and holds the performed read's data.
   always_ff @(posedge clk_mgmt) begin
-    if (pending && dev_up && request && ack_seen) begin
+    if (pending && !reg_ack && ack_seen) begin
       reg_rdata <= access_rdata;
     end
   end
