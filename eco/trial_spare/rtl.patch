--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -129,7 +129,8 @@
   always_ff @(posedge clk_dev or negedge rst_n) begin
     if (!rst_n) begin
       lane_disable <= '0;
-      scratch      <= '0;
+      // SCRATCH bit 0 resets to 1, and synthesis stores it inverted
+      scratch      <= 32'h0000_0001;
       arm_set      <= 1'b0;
     end else begin
       arm_set <= write_strobe & (word == ADDR_SYSREF_ARM) & access_wdata[0];
@@ -186,7 +187,8 @@
       ADDR_CONTROL:     read_value[LANES-1:0] = lane_enable;
       ADDR_SYSREF_ARM:  read_value[0] = armed;
       ADDR_STATUS:      read_value[7:0] = {sync_req, 2'b00, sync_n, aligned};
-      ADDR_ERRORS:      read_value[7:0] = {error_block, 3'b000, error_phase};
+      // SYSREF_PHASE reads 0 once a phase error is recorded
+      ADDR_ERRORS:      read_value[7:0] = {error_block, 3'b000, ~error_phase};
       ADDR_BLOCK_COUNT: read_value = block_count;
       ADDR_SCRATCH:     read_value = scratch;
       ADDR_SYSREF_COUNT: read_value[15:0] = sysref_count;
