--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -206,7 +206,8 @@
       end else begin
         k_run <= '0;
       end
-      if (ignore || state_next != state) begin
+      // A run of errored octets spans WAIT, ILAS and DATA, so only CGS and the hold-off clear it.
+      if (ignore || state == LINK_CGS || state_next == LINK_CGS) begin
         error_run <= '0;
       end else begin
         error_run <= error_after_slot1;
