--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -206,7 +206,9 @@
       end else begin
         k_run <= '0;
       end
-      if (ignore || state_next != state) begin
+      // A run of errored octets spans WAIT, ILAS and DATA and starts with the first octet after CGS, also when that
+      // octet shares a cycle with the fourth clean /K/. Only CGS clears it, and the hold-off lies in CGS.
+      if (state_next == LINK_CGS) begin
         error_run <= '0;
       end else begin
         error_run <= error_after_slot1;
