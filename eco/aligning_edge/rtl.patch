--- a/rtl/lsync_top.sv
+++ b/rtl/lsync_top.sv
@@ -67,6 +67,7 @@
   logic                   mf_last;
   logic                   phase_error;
   logic                   sysref_edge;
+  logic                   aligning_edge;
 
   // register access
   logic                   access;
@@ -158,6 +159,7 @@
     .mf_last           (mf_last),
     .phase_error       (phase_error),
     .sysref_edge       (sysref_edge),
+    .aligning_edge     (aligning_edge),
     .lane_sysref_pulse (lane_sysref_pulse)
   );
 
@@ -167,6 +169,7 @@
     .rst_n            (rst_dev_sync_n),
     .aligned          (aligned),
     .mf_last          (mf_last),
+    .aligning_edge    (aligning_edge),
     .lane_enable      (lane_enable),
     .lane_sync_req    (lane_sync_req),
     .sync_n           (sync_n),
--- a/rtl/sync_out.sv
+++ b/rtl/sync_out.sv
@@ -7,6 +7,7 @@
   input  logic             rst_n,
   input  logic             aligned,
   input  logic             mf_last,
+  input  logic             aligning_edge,
   input  logic [LANES-1:0] lane_enable,
   input  logic [LANES-1:0] lane_sync_req,
 
@@ -24,6 +25,7 @@
   logic             any_request;
   logic [4:0]       low_count;
   logic             keep_low;
+  logic             boundary;
   logic             link_shared;
   logic [LANES-1:0] link_pipe [LANE_STAGES];
 
@@ -47,12 +49,16 @@
   // drop at once, rise on a boundary
   assign keep_low = ~aligned | any_request;
 
+  // A boundary of the alignment that an aligning edge ends does not count in
+  // the cycle in which that edge is recognized, in which aligned still holds.
+  assign boundary = mf_last & ~aligning_edge;
+
   always_ff @(posedge clk_dev or negedge rst_n) begin
     if (!rst_n) begin
       sync_n    <= 1'b0;
       low_count <= 5'd0;
     end else begin
-      sync_n <= ~keep_low & (sync_n | (mf_last & (low_count == LOW_DONE)));
+      sync_n <= ~keep_low & (sync_n | (boundary & (low_count == LOW_DONE)));
       if (sync_n) begin
         low_count <= 5'd0;
       end else if (low_count != LOW_DONE) begin
--- a/rtl/sysref_capture.sv
+++ b/rtl/sysref_capture.sv
@@ -16,6 +16,7 @@
   output logic             mf_last,
   output logic             phase_error,
   output logic             sysref_edge,
+  output logic             aligning_edge,
   output logic [LANES-1:0] lane_sysref_pulse
 );
 
@@ -52,6 +53,10 @@
   assign edge_aligns = rise & (~aligned_once | armed);
   assign sysref_edge = rise;
 
+  // high in the cycle in which an aligning edge is recognized, in which
+  // mf_last still counts the boundaries of the alignment that the edge ends
+  assign aligning_edge = edge_aligns;
+
   // Track the alignment and count edges since E_s. mf_last is high in the
   // cycle before each boundary B_n.
   always_ff @(posedge clk_dev or negedge rst_n) begin
