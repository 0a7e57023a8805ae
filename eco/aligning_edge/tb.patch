--- a/tb/lsync_tb.sv
+++ b/tb/lsync_tb.sv
@@ -942,6 +942,7 @@
       "errors_link": test_errors_link();
       "errors_align": test_errors_align();
       "errors_run": test_errors_run();
+      "align_boundary": test_align_boundary();
       "ack_reset": test_ack_reset();
       "reset_sweep": test_reset_sweep();
       "fourstate": test_fourstate();
--- a/tb/lsync_tests.svh
+++ b/tb/lsync_tests.svh
@@ -1842,6 +1842,201 @@
       progress($sformatf("none of %0d error runs took the link down", error_run_cases));
   endtask
 
+  // Aligning edges one edge before a boundary of the alignment that they end
+
+  // sync_n after each edge while a case runs, judged when the case is over
+  bit align_record_on = 1'b0;
+  longint align_record_first = 0;
+  logic align_record [longint];
+
+  always @(negedge clk_dev)
+    if (align_record_on)
+      align_record[cycle] = sync_n;
+
+  int align_cases = 0;
+  int align_before_rise = 0;
+
+  // Start recording from the next edge
+  task automatic align_record_start();
+    align_record.delete();
+    align_record_first = cycle + 1;
+    align_record_on = 1'b1;
+  endtask
+
+  // Wait until sync_n is high after an edge from from_edge on
+  task automatic align_wait_rise(longint from_edge, string label);
+    longint deadline = cycle + 2000;
+    while (cycle < deadline && !(align_record.exists(cycle - 1) && align_record[cycle - 1] === 1'b1 &&
+                                 cycle - 1 >= from_edge))
+      @(posedge clk_dev);
+    if (cycle >= deadline)
+      stop_run($sformatf("align boundary: %s: sync_n did not rise within 2000 edges", label));
+  endtask
+
+  // Judge the record against the alignments at edges starts[i], each in
+  // force for the outputs after edges starts[i] + 1 to starts[i + 1]. The
+  // output register sees an aligning edge in time for edge E_s + 1, so a rise
+  // from then on must follow a boundary of the new alignment. A link that was
+  // up falls one edge later, so sync_n must be low after E_s + 2 to E_s + 11.
+  function automatic void align_judge(string label, longint starts [$], string names [$]);
+    longint record_last = align_record_first;
+    while (align_record.exists(record_last + 1))
+      record_last++;
+    for (int i = 0; i < starts.size(); i++) begin
+      longint first = starts[i] + 1 > align_record_first + 1 ? starts[i] + 1 : align_record_first + 1;
+      longint last = i + 1 < starts.size() ? starts[i + 1] : record_last;
+      bit reported = 1'b0;
+      for (longint e = first; e <= last; e++) begin
+        longint offset = e - starts[i];
+        if (align_record[e] === 1'b1 && align_record[e - 1] !== 1'b1 && offset % 16 != 0) begin
+          longint fall = e;
+          while (fall < record_last && align_record[fall + 1] === 1'b1)
+            fall++;
+          bench_error($sformatf("align boundary: %s: sync_n rose after edge %0d (%s + %0d), at no boundary of the alignment at %s, and fell after edge %0d (%s + %0d)",
+                                label, e, names[i], offset, names[i], fall + 1, names[i], fall + 1 - starts[i]));
+        end else if (offset >= 2 && offset <= 11 && align_record[e] !== 1'b0 && !reported) begin
+          bench_error($sformatf("align boundary: %s: sync_n high after edge %0d (%s + %0d), while the alignment at %s is in progress",
+                                label, e, names[i], offset, names[i]));
+          reported = 1'b1;
+        end
+      end
+    end
+  endfunction
+
+  // Wait for the link to rise after an edge from from_edge on, and check its
+  // start and data
+  task automatic align_link_up(longint from_edge, string label);
+    align_wait_rise(from_edge, label);
+    drop_allowed = 1'b0;
+    progress($sformatf("%s: SYNC~ high after B_%0d of the alignment at edge %0d", label, link_n, sb.align_edge));
+    check_ilas_start();
+    align_record_on = 1'b0;
+    wait_valid_block(LANES);
+    expect_reg(ADDR_SYSREF_ARM, 32'h0, 32'h1, $sformatf("align boundary: %s: SYSREF_ARM at the end", label));
+    align_cases++;
+  endtask
+
+  // Arm the next SYSREF edge
+  task automatic align_arm();
+    write_reg(ADDR_SYSREF_ARM, 32'h1);
+    sysref_armed = 1'b1;
+  endtask
+
+  // Give an armed SYSREF edge that the input register captures at an edge
+  task automatic align_edge_at(longint edge_no, int width, string label);
+    int alignments_before = alignments;
+    if (cycle >= edge_no)
+      stop_run($sformatf("align boundary: %s: edge %0d has passed before SYSREF could be armed for it", label, edge_no));
+    sysref_pulse(edge_no, width);
+    if (alignments != alignments_before + 1 || sb.align_edge != edge_no)
+      stop_run($sformatf("align boundary: %s: the armed SYSREF edge at %0d did not align", label, edge_no));
+  endtask
+
+  // One armed edge at E takes the link down, and the link rises again after
+  // boundary B_n of that alignment. Returns n.
+  task automatic align_reference(output longint rise_boundary);
+    longint previous = sb.align_edge;
+    longint first_edge;
+    string label;
+
+    drop_allowed = 1'b1;
+    align_arm();
+    first_edge = cycle + pick(4, 19);
+    label = $sformatf("one edge at E %0d", first_edge);
+    align_record_start();
+    align_edge_at(first_edge, 1, label);
+    expect_reg(ADDR_SYSREF_ARM, 32'h0, 32'h1, $sformatf("align boundary: %s: SYSREF_ARM after E", label));
+    align_link_up(first_edge + 12, label);
+    rise_boundary = link_n;
+    align_judge(label, {previous, first_edge}, {"the previous aligning edge", "E"});
+  endtask
+
+  // An armed edge at E takes the link down, and a second armed edge follows
+  // at E + offset
+  task automatic align_second_edge(int offset, longint rise_boundary);
+    longint previous = sb.align_edge;
+    longint first_edge;
+    longint second_edge;
+    string label;
+
+    drop_allowed = 1'b1;
+    align_arm();
+    first_edge = cycle + pick(4, 19);
+    second_edge = first_edge + offset;
+    label = $sformatf("second edge at E + %0d (E %0d, E_s %0d)", offset, first_edge, second_edge);
+    progress($sformatf("%s, %0d edges from B_%0d of the alignment at E", label, offset - 16 * rise_boundary,
+                       rise_boundary));
+    align_record_start();
+    align_edge_at(first_edge, 1, label);
+    align_arm();
+    progress($sformatf("%s: SYSREF armed again after edge E + %0d", label, cycle - first_edge));
+    align_edge_at(second_edge, pick(1, 4), label);
+    align_link_up(second_edge + 12, label);
+    if (offset == 16 * rise_boundary - 1)
+      align_before_rise++;
+    align_judge(label, {previous, first_edge, second_edge}, {"the previous aligning edge", "E", "E_s"});
+  endtask
+
+  // Four code errors on lane 0 at an octet of a coming multiframe m take the
+  // link down, and it rises again after B_(m + lead). With aligning set, an
+  // armed edge follows one edge before that boundary. Returns lead.
+  task automatic align_code_errors(bit aligning, int position, inout longint lead);
+    longint previous = sb.align_edge;
+    longint m;
+    longint aligning_edge;
+    string label;
+
+    drop_allowed = 1'b1;
+    if (aligning)
+      align_arm();
+    m = future_multiframe(40);
+    aligning_edge = sb.align_edge + 16 * (m + lead) - 1;
+    label = aligning ? $sformatf("code errors on lane 0, aligning edge one edge before B_%0d (E_s %0d)", m + lead,
+                                 aligning_edge)
+                     : $sformatf("code errors on lane 0 from octet %0d of multiframe %0d", position, m);
+    align_record_start();
+    tx[0].inject_errors(2 * sb.align_edge + 32 * m + position, 4);
+    sb.lane_suspect(0, arrival_edge(0, 32 * m + position));
+    if (aligning) begin
+      progress(label);
+      align_edge_at(aligning_edge, pick(1, 4), label);
+      align_link_up(aligning_edge + 12, label);
+      align_before_rise++;
+      align_judge(label, {previous, aligning_edge}, {"the previous aligning edge", "E_s"});
+    end else begin
+      wait_falls(falls + 1, 2000);
+      align_link_up(cycle, label);
+      lead = link_n - m;
+      progress($sformatf("%s: the link rose %0d multiframes after it", label, lead));
+      align_judge(label, {previous}, {"the previous aligning edge"});
+    end
+  endtask
+
+  // An armed SYSREF edge at E takes the link down, and a second armed edge
+  // follows one edge before the boundary at which the link would rise again,
+  // next to it, and one edge before earlier and later boundaries. Last, an
+  // armed edge comes one edge before the rise that follows code errors.
+  task automatic test_align_boundary();
+    bringup_plan plan = new();
+    longint rise_boundary;
+    longint lead = 0;
+    int position = pick(0, 31);
+    int offsets [$];
+
+    bring_up(plan, "bring-up");
+    align_reference(rise_boundary);
+    progress($sformatf("one armed edge: the link rose after B_%0d", rise_boundary));
+    offsets = {16 * rise_boundary - 1, 16 * rise_boundary - 2, 16 * rise_boundary, 16 * rise_boundary + 1,
+                16 * (rise_boundary - 1) - 1, 16 * (rise_boundary - 2) - 1, 16 * (rise_boundary + 1) - 1};
+    foreach (offsets[i])
+      align_second_edge(offsets[i], rise_boundary);
+
+    align_code_errors(1'b0, position, lead);
+    align_code_errors(1'b1, position, lead);
+    progress($sformatf("%0d cases, %0d with the aligning edge one edge before the link's rise", align_cases,
+                       align_before_rise));
+  endtask
+
   // A short rst_dev_n pulse in the clk_mgmt cycle after the acknowledge of a
   // lane register write, with reg_req dropped at once and a read next. The
   // port performs the write again after the reset and acknowledges the read
