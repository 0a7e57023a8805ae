--- a/tb/lsync_tb.sv
+++ b/tb/lsync_tb.sv
@@ -941,6 +941,7 @@
       "coefficients": test_coefficients();
       "errors_link": test_errors_link();
       "errors_align": test_errors_align();
+      "errors_run": test_errors_run();
       "ack_reset": test_ack_reset();
       "reset_sweep": test_reset_sweep();
       "fourstate": test_fourstate();
--- a/tb/lsync_tests.svh
+++ b/tb/lsync_tests.svh
@@ -1632,6 +1632,216 @@
     expect_reg(lane_address(3, LANE_ERRORS), 32'h00, 32'h1F, "lane 3 ERRORS after old characters");
   endtask
 
+  // Code error runs across a change of lane state
+
+  // The interface lets sync_n fall up to 12 cycles after the octet that
+  // returns an enabled lane to CGS. A lane that keeps the link misses that
+  // by far.
+  localparam int ERROR_RUN_FALL_EDGES = 12;
+
+  int error_run_cases = 0;
+  int error_run_drops = 0;
+  longint error_run_shortest = NEVER;
+  longint error_run_longest = 0;
+
+  // Name the octet that starts a run
+  function automatic string error_run_place(bit data_phase, int offset);
+    if (data_phase && offset < 0)
+      return $sformatf("ILAS octet %0d of multiframe n+4", 32 + offset);
+    if (data_phase)
+      return $sformatf("data octet %0d of multiframe n+5", offset);
+    if (offset == -1)
+      return "the octet before the /R/";
+    if (offset < 0)
+      return $sformatf("%0d octets before the /R/", -offset);
+    if (offset == 0)
+      return "the /R/ of multiframe n+1";
+    return $sformatf("ILAS octet %0d of multiframe n+1", offset);
+  endfunction
+
+  // Take the link down with four code errors on the cause lane, and set the
+  // target lane's link delay while the link is down
+  task automatic error_run_restart(int cause, int target, int delay);
+    int falls_before = falls;
+    longint index = 32 * future_multiframe(40) + pick(8, 28);
+    drop_allowed = 1'b1;
+    tx[cause].inject_errors(2 * sb.align_edge + index, 4);
+    sb.lane_suspect(cause, arrival_edge(cause, index));
+    wait_falls(falls_before + 1, 2000);
+    wait_edges(LANE_SYNC_DELAY + 3);
+    tx[target].link_delay = delay;
+  endtask
+
+  // Four errored octets on the target lane, from an offset into the first
+  // ILAS multiframe (n+1) or the first data multiframe (n+5) of a link start.
+  // The lane must return to CGS, and the link must start again with valid data.
+  task automatic error_run_case(int target, int cause, int delay, bit data_phase, int offset);
+    int rises_before = rises;
+    int falls_before;
+    longint index;
+    longint fourth;
+    longint after;
+    string label;
+
+    error_run_restart(cause, target, delay);
+    wait_rises(rises_before + 1, 2000);
+
+    // Place the run now, while the transmitters still send /K/
+    index = 32 * (link_n + (data_phase ? 5 : 1)) + offset;
+    fourth = arrival_edge(target, index + 3);
+    label = $sformatf("lane %0d at link delay %0d, run from %s", target, delay, error_run_place(data_phase, offset));
+    falls_before = falls;
+    tx[target].inject_errors(2 * sb.align_edge + index, 4);
+    sb.lane_suspect(target, arrival_edge(target, index));
+    check_ilas_start();
+
+    // Wait for the lane to request sync
+    while (falls == falls_before && cycle <= fourth + ERROR_RUN_FALL_EDGES + 1)
+      @(posedge clk_dev);
+    error_run_cases++;
+    after = last_fall - fourth;
+    if (falls == falls_before) begin
+      bench_error($sformatf("error run: %s: sync_n did not fall within %0d edges of the fourth errored octet", label,
+                            ERROR_RUN_FALL_EDGES));
+      error_run_restart(cause, target, delay);
+    end else if (after <= 0 || after > ERROR_RUN_FALL_EDGES) begin
+      bench_error($sformatf("error run: %s: sync_n fell %0d edges after the fourth errored octet", label, after));
+    end else begin
+      error_run_drops++;
+      if (after < error_run_shortest)
+        error_run_shortest = after;
+      if (after > error_run_longest)
+        error_run_longest = after;
+      progress($sformatf("%s: sync_n fell %0d edges after the fourth errored octet", label, after));
+    end
+
+    // Check the restart and the target lane's data and count
+    wait_rises(rises_before + 2, 2000);
+    drop_allowed = 1'b0;
+    check_ilas_start();
+    wait_until(sb.align_edge + 16 * (link_n + 9));
+    expect_reg(lane_address(target, LANE_STATUS), 32'h7, 32'hF, $sformatf("error run: %s: STATUS after the restart",
+                                                                        label));
+    expect_reg(lane_address(target, LANE_CODE_ERRORS), 32'h4, 32'hFFFF, $sformatf("error run: %s: CODE_ERRORS",
+                                                                                label));
+    write_reg(lane_address(target, LANE_CODE_ERRORS), 32'h0);
+  endtask
+
+  // A run of four errored octets from the first octet of WAIT. The lane takes
+  // two octets a cycle, so the first WAIT octet may share a cycle with the
+  // fourth clean /K/ of CGS (first_in_pair 0) or start the next cycle
+  // (first_in_pair 1). Errored /K/ keep the lane in CGS after the hold-off, four
+  // clean /K/ end CGS, four errored octets follow, and then octets that
+  // alternate between clean and errored /K/. The run must return the lane to
+  // CGS, and the alternation, which has no four clean /K/ in a row and no two
+  // errored octets in a row, keeps it there, so sync_n must be low when the
+  // last errored octet arrives. A lane that missed the run stays in WAIT and
+  // lets sync_n rise at a boundary before then.
+  localparam int WAIT_RUN_ALTERNATE = 48;
+
+  task automatic error_run_wait_case(int target, int cause, int delay, bit first_in_pair);
+    longint held_from;
+    longint start_edge;
+    longint first;
+    longint last;
+    longint last_edge;
+    int rises_before;
+    string label;
+
+    error_run_restart(cause, target, delay);
+    rises_before = rises;
+    // The lane has stopped taking octets by now. Its hold-off ends about 45
+    // edges after the fall, so CGS can end from edge start_edge on, placed at
+    // a receive boundary so that the short stay in WAIT is not seen by the
+    // boundary at which sync_n may rise.
+    held_from = 2 * (cycle + 2) - delay;
+    start_edge = last_fall + 64;
+    start_edge += (16 - (start_edge - sb.align_edge) % 16) % 16;
+    first = 2 * start_edge - delay;
+    if (((first + 4 + delay) % 2 == 0) != first_in_pair)
+      first++;
+    last = first + 8 + 2 * WAIT_RUN_ALTERNATE - 1;
+    last_edge = (last + delay) / 2;
+    label = $sformatf("lane %0d at link delay %0d, run from the first WAIT octet, %s", target, delay,
+                      first_in_pair ? "first of its cycle" : "in the cycle of the fourth /K/");
+
+    // CGS held by errored /K/, four clean /K/, the run, then the alternation
+    tx[target].inject_errors(held_from, int'(first - held_from));
+    tx[target].inject_errors(first + 4, 4);
+    for (int i = 0; i < WAIT_RUN_ALTERNATE; i++)
+      tx[target].inject_errors(first + 9 + 2 * i, 1);
+
+    while (cycle <= last_edge)
+      @(posedge clk_dev);
+    error_run_cases++;
+    if (sync_n === 1'b1) begin
+      bench_error($sformatf("error run: %s: sync_n rose after boundary %0d and is high at the last errored octet",
+                            label, link_n));
+      error_run_restart(cause, target, delay);
+      rises_before = rises;
+    end else begin
+      error_run_drops++;
+      progress($sformatf("%s: sync_n low until the last errored octet", label));
+      rises_before = rises;
+    end
+
+    // The link must start again once the lane has four clean /K/
+    wait_rises(rises_before + 1, 2000);
+    drop_allowed = 1'b0;
+    check_ilas_start();
+    wait_until(sb.align_edge + 16 * (link_n + 9));
+    expect_reg(lane_address(target, LANE_STATUS), 32'h7, 32'hF, $sformatf("error run: %s: STATUS after the restart",
+                                                                        label));
+    write_reg(lane_address(target, LANE_CODE_ERRORS), 32'h0);
+  endtask
+
+  // Runs from two octets before the first /R/ to two after it, and from the
+  // last three ILAS octets to data octet 4, on lanes 1 and 0 at an even and
+  // an odd link delay
+  task automatic test_errors_run();
+    bringup_plan plan = new();
+    int targets [4] = '{1, 1, 0, 0};
+    int delays [4];
+
+    delays[0] = 0;
+    delays[1] = 2 * pick(0, 21) + 1;
+    delays[2] = 2 * pick(1, 22);
+    delays[3] = 2 * pick(0, 21) + 1;
+    plan.link_delay[targets[0]] = delays[0];
+    bring_up(plan, "bring-up");
+
+    for (int round = 0; round < 4; round++) begin
+      int target = targets[round];
+      int cause = (target + 2) % LANES;
+      int nearest = LINK_WINDOW_OCTETS;
+      int farthest = 0;
+      for (int l = 0; l < LANES; l++) begin
+        int delay = l == target ? delays[round] : tx[l].link_delay;
+        if (delay < nearest)
+          nearest = delay;
+        if (delay > farthest)
+          farthest = delay;
+      end
+      progress($sformatf("error runs on lane %0d at link delay %0d, lane skew %0d octets, restarts by lane %0d",
+                         target, delays[round], farthest - nearest, cause));
+
+      for (int offset = -2; offset <= 2; offset++)
+        error_run_case(target, cause, delays[round], 1'b0, offset);
+      for (int offset = -3; offset <= 4; offset++)
+        error_run_case(target, cause, delays[round], 1'b1, offset);
+      for (int pair = 0; pair < 2; pair++)
+        error_run_wait_case(target, cause, delays[round], pair[0]);
+
+      wait_valid_block(LANES);
+      clear_lane_errors();
+    end
+    if (error_run_drops > 0)
+      progress($sformatf("%0d of %0d error runs took the link down %0d to %0d edges after the fourth errored octet",
+                         error_run_drops, error_run_cases, error_run_shortest, error_run_longest));
+    else
+      progress($sformatf("none of %0d error runs took the link down", error_run_cases));
+  endtask
+
   // A short rst_dev_n pulse in the clk_mgmt cycle after the acknowledge of a
   // lane register write, with reg_req dropped at once and a read next. The
   // port performs the write again after the reset and acknowledges the read
