--- a/tb/lsync_tb.sv
+++ b/tb/lsync_tb.sv
@@ -925,7 +925,13 @@
                        period_ns, mgmt_offset_ns));
     wait_edges(10);
 
-    case (test_name)
+    run_test(test_name);
+    run_also_tests();
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "bringup": test_bringup();
       "bringup_rearm": test_bringup_rearm();
       "workload": test_workload();
@@ -936,12 +942,34 @@
       "errors_link": test_errors_link();
       "errors_align": test_errors_align();
       "ack_reset": test_ack_reset();
+      "reset_sweep": test_reset_sweep();
       "fourstate": test_fourstate();
       "scan_bringup": test_scan_bringup();
-      default: bench_error($sformatf("unknown test %s", test_name));
+      default: bench_error($sformatf("unknown test %s", name));
     endcase
-    finish_run();
-  end
+  endtask
+
+  // Run the tests of +also=TEST[,TEST...] after the main test, in the same run
+  // and before the verdict
+  task automatic run_also_tests();
+    string list;
+    int start = 0;
+    if (!$value$plusargs("also=%s", list))
+      return;
+    for (int i = 0; i <= list.len(); i++) begin
+      string name;
+      if (i < list.len() && list[i] != ",")
+        continue;
+      name = list.substr(start, i - 1);
+      start = i + 1;
+      if (name.len() == 0) begin
+        bench_error($sformatf("empty test name in +also=%s", list));
+        continue;
+      end
+      progress($sformatf("test %s, added by +also", name));
+      run_test(name);
+    end
+  endtask
 
   // stop a run that hangs
   initial begin
--- a/tb/lsync_tests.svh
+++ b/tb/lsync_tests.svh
@@ -1653,6 +1653,651 @@
     progress($sformatf("%0d writes performed again after the reset", again));
   endtask
 
+  // Reset sweep of the register port
+
+  typedef enum int {SWEEP_DEV, SWEEP_MGMT, SWEEP_BOTH} sweep_kind_t;
+  typedef enum int {PHASE_RISING, PHASE_WAITING, PHASE_ACKNOWLEDGE, PHASE_FALLING, PHASE_IDLE} sweep_phase_t;
+
+  localparam int SWEEP_KINDS = 3;
+  localparam int SWEEP_PHASES = 5;
+  localparam int SWEEP_BANDS = 5;
+  localparam real SWEEP_MGMT_PERIOD = 20.0;
+  localparam real SWEEP_SHORTEST = 2.0;
+  localparam real SWEEP_NEAR = 2.0;
+
+  string sweep_kind_names [SWEEP_KINDS] = '{"rst_dev_n", "rst_mgmt_n", "both resets"};
+  string sweep_phase_names [SWEEP_PHASES] = '{"request rising", "waiting", "acknowledge", "request falling", "idle"};
+
+  // sweep register model, SCRATCH in entry 0 and lane 3 CONFIG in entry 1
+  logic [31:0] sweep_value [2] = '{32'h0, 32'h0};
+  int sweep_writes = 0;
+  logic [31:0] sweep_last_read = '0;
+
+  // handshake timing, for the phase of each step
+  realtime sweep_request_rise = 0.0;
+  realtime sweep_request_fall = 0.0;
+  realtime sweep_ack_rise = 0.0;
+  realtime sweep_ack_fall = 0.0;
+  int sweep_ack_cycle [2][2];
+
+  // reg_ack seen by the monitors while a step runs
+  bit sweep_watch = 1'b0;
+  bit sweep_ack_rose = 1'b0;
+  realtime sweep_ack_time = 0.0;
+  int sweep_ack_in_mgmt_reset = 0;
+  int sweep_ack_high_at_release = 0;
+
+  // results
+  int sweep_steps [SWEEP_KINDS][SWEEP_PHASES];
+  int sweep_band_steps [SWEEP_BANDS];
+  int sweep_rows_before = 0;
+  int sweep_rows_after = 0;
+  int sweep_near_edge = 0;
+  int sweep_unacknowledged = 0;
+  int sweep_failed_steps = 0;
+
+  always @(posedge reg_req)
+    sweep_request_rise = $realtime;
+
+  always @(negedge reg_req)
+    sweep_request_fall = $realtime;
+
+  always @(negedge reg_ack)
+    sweep_ack_fall = $realtime;
+
+  always @(posedge reg_ack) begin
+    sweep_ack_rise = $realtime;
+    if (sweep_watch && !sweep_ack_rose) begin
+      sweep_ack_rose = 1'b1;
+      sweep_ack_time = $realtime;
+    end
+    if (sweep_watch && rst_mgmt_n === 1'b0)
+      sweep_ack_in_mgmt_reset++;
+  end
+
+  // Move a reset edge at least 30 ps away from every clock edge. An input
+  // change in the time step of a clock edge reaches the design after that
+  // edge, which would shift the pulse by a whole cycle.
+  function automatic realtime sweep_off_edges(realtime time_ns);
+    longint dev_period_ps = longint'(period_ns * 1000.0);
+    longint dev_low_ps = dev_period_ps - longint'(period_ns * 500.0);
+    longint mgmt_offset_ps = longint'(mgmt_offset_ns * 1000.0);
+    longint time_ps = longint'(time_ns * 1000.0);
+    for (int tries = 0; tries < 20; tries++) begin
+      longint dev_phase = time_ps % dev_period_ps;
+      longint mgmt_phase = (time_ps - mgmt_offset_ps) % 10000;
+      bit near_dev = dev_phase < 30 || dev_phase > dev_period_ps - 30 || (dev_phase > dev_low_ps - 30 &&
+                     dev_phase < dev_low_ps + 30);
+      bit near_mgmt = mgmt_phase < 30 || mgmt_phase > 9970;
+      if (!near_dev && !near_mgmt)
+        break;
+      time_ps += 40;
+    end
+    return real'(time_ps) / 1000.0;
+  endfunction
+
+  // Pulse width of a band: 2 ns, below one clk_dev period, below one clk_mgmt
+  // period, about 1.5 and about 3.5 clk_mgmt periods
+  function automatic real sweep_width(int band);
+    int period_ps = int'(period_ns * 1000.0);
+    case (band)
+      0: return SWEEP_SHORTEST;
+      1: return real'(pick(2100, period_ps - 100)) / 1000.0;
+      2: return real'(pick(period_ps + 100, 19900)) / 1000.0;
+      3: return real'(pick(27000, 33000)) / 1000.0;
+      default: return real'(pick(65000, 75000)) / 1000.0;
+    endcase
+  endfunction
+
+  // A value that no earlier write of the sweep used, and that differs from
+  // the reset value and from ID
+  function automatic logic [31:0] sweep_fresh(int target);
+    sweep_writes++;
+    if (target == 0)
+      return 32'h5CA0_0000 | 32'(sweep_writes);
+    return 32'(1 + sweep_writes % MAX_CABLE_DELAY);
+  endfunction
+
+  // Registers of the sweep: SCRATCH, lane 3 CONFIG and ID
+  localparam int SWEEP_ID = 2;
+
+  function automatic logic [15:0] sweep_address(int target);
+    return target == 0 ? ADDR_SCRATCH : target == 1 ? lane_address(3, LANE_CONFIG) : ADDR_ID;
+  endfunction
+
+  function automatic string sweep_register_name(int target);
+    return target == 0 ? "SCRATCH" : target == 1 ? "lane 3 CONFIG" : "ID";
+  endfunction
+
+  // Name a read that returned other data than expected
+  function automatic string sweep_read_fault(logic [31:0] data, logic [31:0] previous);
+    if (data === previous || data === ID_VALUE || data === sweep_value[0] || data === sweep_value[1])
+      return "read returned another access's data";
+    return "read returned wrong data";
+  endfunction
+
+  // One access with no reset, which must be acknowledged
+  task automatic sweep_access(bit write, int target, logic [31:0] value, output logic [31:0] data, input string label);
+    bit done;
+    regs.access(write, sweep_address(target), value, data, done);
+    if (!regs.acknowledged) begin
+      bench_error($sformatf("reset sweep: access not acknowledged: %s of %s", label, sweep_register_name(target)));
+      return;
+    end
+    if (write)
+      sweep_value[target] = value;
+    else
+      sweep_last_read = data;
+  endtask
+
+  // Read a register and compare it with the expected values. fault names the
+  // failed check, or is empty.
+  task automatic sweep_expect(int target, logic [31:0] allowed [$], input string label, output logic [31:0] data,
+                              output string fault);
+    logic [31:0] previous = sweep_last_read;
+    string expected = "";
+    fault = "";
+    sweep_access(1'b0, target, '0, data, label);
+    foreach (allowed[i])
+      if (data === allowed[i])
+        return;
+    foreach (allowed[i])
+      expected = {expected, i > 0 ? " or " : "", $sformatf("0x%08h", allowed[i])};
+    fault = $sformatf("%s: %s of %s returned 0x%08h, expected %s", sweep_read_fault(data, previous), label,
+                      sweep_register_name(target), data, expected);
+  endtask
+
+  // Drive one reset pulse between two absolute times. rst_mgmt_n also aborts
+  // the driver's access, and the abort is held until the driver has passed a
+  // clk_mgmt edge, because the driver looks at it only there.
+  task automatic sweep_pulse(bit mgmt, realtime start, realtime stop);
+    #(start - $realtime);
+    if (mgmt) begin
+      rst_mgmt_n = 1'b0;
+      regs.abort = 1'b1;
+    end else begin
+      rst_dev_n = 1'b0;
+    end
+    #(stop - 0.001 - $realtime);
+
+    // reg_ack must be low by the end of the pulse, rising or not
+    if (mgmt && reg_ack !== 1'b0)
+      sweep_ack_high_at_release++;
+    #0.001;
+    if (mgmt) begin
+      rst_mgmt_n = 1'b1;
+      @(negedge clk_mgmt);
+      @(posedge clk_mgmt);
+      regs.abort = 1'b0;
+    end else begin
+      rst_dev_n = 1'b1;
+    end
+  endtask
+
+  // One step: an access of one register, a reset pulse or an overlapping pair
+  // started in a given clk_mgmt cycle of its handshake, and the reads that
+  // follow. Cycle 0 is the one in which reg_req rises. An aimed step starts
+  // its first pulse 0.1 to 6 ns after reg_ack rises instead.
+  task automatic sweep_step(sweep_kind_t kind, int band, bit write, int cycle_index, int target, bit aim = 1'b0);
+    logic [15:0] addr = sweep_address(target);
+    logic [31:0] old_value;
+    logic [31:0] new_value = '0;
+    logic [31:0] before_step;
+    logic [31:0] data;
+    logic [31:0] held;
+    logic [31:0] readback = '0;
+    logic [31:0] after;
+    bit done;
+    bit acknowledged;
+    string check;
+    bit before_ok;
+    bit after_ok;
+    bit dev_pulse = kind != SWEEP_MGMT;
+    bit mgmt_pulse = kind != SWEEP_DEV;
+    bit mgmt_first = kind == SWEEP_MGMT || (kind == SWEEP_BOTH && pick(0, 1) == 1);
+    real width = sweep_width(band);
+    real second_width = sweep_width(band);
+    real offset = real'(pick(100, 19900)) / 1000.0;
+    real lag = real'(pick(0, int'(width * 1000.0) - 100)) / 1000.0;
+    realtime request_time;
+    realtime dev_start = 0.0;
+    realtime dev_stop = 0.0;
+    realtime mgmt_start = 0.0;
+    realtime mgmt_stop = 0.0;
+    realtime first_start;
+    sweep_phase_t phase;
+    string what;
+    string fault = "";
+
+    if (aim)
+      offset = real'(pick(100, 6000)) / 1000.0;
+
+    // a read needs contents that differ from the reset value
+    old_value = sweep_value[target];
+    if (!write && old_value == 32'h0) begin
+      old_value = sweep_fresh(target);
+      sweep_access(1'b1, target, old_value, held, "write before the step");
+    end
+    if (write)
+      new_value = sweep_fresh(target);
+    before_step = sweep_last_read;
+
+    // the access and the pulses
+    sweep_ack_rose = 1'b0;
+    sweep_ack_in_mgmt_reset = 0;
+    sweep_ack_high_at_release = 0;
+    sweep_watch = 1'b1;
+    fork
+      regs.access(write, addr, new_value, data, done);
+      begin
+        wait (reg_req === 1'b1);
+        request_time = $realtime;
+        if (aim) begin
+          wait (reg_ack === 1'b1);
+          first_start = sweep_off_edges($realtime + offset);
+          cycle_index = int'($floor((first_start - request_time) / SWEEP_MGMT_PERIOD));
+        end else
+          first_start = sweep_off_edges(request_time + SWEEP_MGMT_PERIOD * cycle_index + offset);
+        if (mgmt_first) begin
+          mgmt_start = first_start;
+          mgmt_stop = sweep_off_edges(mgmt_start + width);
+          dev_start = sweep_off_edges(mgmt_start + lag);
+          dev_stop = sweep_off_edges(dev_start + second_width);
+        end else begin
+          dev_start = first_start;
+          dev_stop = sweep_off_edges(dev_start + width);
+          mgmt_start = sweep_off_edges(dev_start + lag);
+          mgmt_stop = sweep_off_edges(mgmt_start + second_width);
+        end
+        fork
+          if (dev_pulse)
+            sweep_pulse(1'b0, dev_start, dev_stop);
+          if (mgmt_pulse)
+            sweep_pulse(1'b1, mgmt_start, mgmt_stop);
+        join
+      end
+    join
+    sweep_watch = 1'b0;
+    acknowledged = regs.acknowledged;
+    if (!write && acknowledged)
+      sweep_last_read = data;
+
+    // phase of the first pulse in the handshake
+    if (cycle_index == 0)
+      phase = PHASE_RISING;
+    else if (sweep_ack_rose && sweep_ack_time < first_start) begin
+      int ack_cycle = int'($floor((sweep_ack_time - request_time) / SWEEP_MGMT_PERIOD));
+      if (cycle_index <= ack_cycle)
+        phase = PHASE_ACKNOWLEDGE;
+      else if (cycle_index == ack_cycle + 1)
+        phase = PHASE_FALLING;
+      else
+        phase = PHASE_IDLE;
+    end else if (cycle_index >= sweep_ack_cycle[target][write])
+      phase = PHASE_ACKNOWLEDGE;
+    else
+      phase = PHASE_WAITING;
+    sweep_steps[kind][phase]++;
+    sweep_band_steps[band]++;
+
+    what = $sformatf("%s of %s, %s %0.3f ns wide at %0.3f ns %s in cycle %0d (%s)", write ? "write" : "read",
+                     sweep_register_name(target), sweep_kind_names[kind], width, offset,
+                     aim ? "after reg_ack rose" : "into the cycle", cycle_index, sweep_phase_names[phase]);
+    if (kind == SWEEP_BOTH)
+      what = {what, $sformatf(", %s %0.3f ns later for %0.3f ns", mgmt_first ? "rst_dev_n" : "rst_mgmt_n",
+                              lag, second_width)};
+    if (sweep_ack_rose && sweep_ack_time >= first_start - SWEEP_NEAR && sweep_ack_time <= first_start + SWEEP_NEAR)
+      sweep_near_edge++;
+    what = {what, sweep_ack_rose ? $sformatf(", reg_ack rose %0.3f ns after the first pulse began",
+                                             sweep_ack_time - first_start) : ", reg_ack did not rise"};
+
+    // rst_mgmt_n keeps reg_ack low, and takes it down at once
+    if (sweep_ack_in_mgmt_reset != 0 || sweep_ack_high_at_release != 0)
+      fault = "reg_ack high during rst_mgmt_n";
+
+    // an access cut by rst_mgmt_n: check both registers, then issue it again
+    if (!acknowledged) begin
+      logic [31:0] allowed [$];
+      logic [31:0] other;
+      sweep_unacknowledged++;
+      if (kind == SWEEP_DEV && fault == "")
+        fault = "access not acknowledged";
+
+      // both resets leave both registers at their reset values
+      if (kind == SWEEP_BOTH) begin
+        allowed.push_back(32'h0);
+        sweep_expect(1 - target, allowed, "read of the other register", other, check);
+        if (check != "" && fault == "")
+          fault = check;
+        sweep_value[0] = '0;
+        sweep_value[1] = '0;
+      end
+
+      // a cut write lands wholly or not at all, and one whose reg_ack rose
+      // before rst_mgmt_n was performed
+      if (write) begin
+        allowed.delete();
+        if (kind == SWEEP_BOTH)
+          allowed.push_back(32'h0);
+        else if (sweep_ack_rose && sweep_ack_time < first_start - SWEEP_NEAR)
+          allowed.push_back(new_value);
+        else begin
+          allowed.push_back(old_value);
+          allowed.push_back(new_value);
+        end
+        sweep_expect(target, allowed, "first read after the cut write", readback, check);
+        if (check != "" && fault == "")
+          fault = check;
+        sweep_value[target] = readback;
+      end
+
+      // the host issues the access again
+      held = sweep_last_read;
+      sweep_access(write, target, new_value, data, "access issued again");
+      if (!write && data !== sweep_value[target] && fault == "")
+        fault = $sformatf("%s: read issued again returned 0x%08h, expected 0x%08h", sweep_read_fault(data, held),
+                          data, sweep_value[target]);
+    end
+
+    // the reads that follow: ID first, so that a read acknowledged with the
+    // step's data is caught, then the register
+    begin
+      logic [31:0] allowed [$];
+      allowed.push_back(ID_VALUE);
+      sweep_expect(SWEEP_ID, allowed, "read of ID after the step", held, check);
+      if (check != "" && fault == "")
+        fault = check;
+    end
+    sweep_access(1'b0, target, '0, after, "read of the register after the step");
+    if (fault == "" && after === ID_VALUE)
+      fault = "read returned another access's data: read of the register after the step returned ID";
+
+    // judge the step against the rows of its reset kind
+    if (fault == "" && acknowledged) begin
+      bit may_after = sweep_ack_rose && sweep_ack_time <= first_start + SWEEP_NEAR;
+      bit may_before = !sweep_ack_rose || sweep_ack_time >= first_start - SWEEP_NEAR;
+      string after_fault = "";
+      string before_fault = "";
+
+      case (kind)
+        SWEEP_DEV: begin
+          // after the acknowledge: done once, undone by the reset and never again
+          if (write && after === new_value)
+            after_fault = "write performed again after an acknowledge";
+          else if (write && after !== 32'h0)
+            after_fault = "register not at its reset value";
+          else if (!write && data !== old_value)
+            after_fault = sweep_read_fault(data, before_step);
+          else if (!write && after !== 32'h0)
+            after_fault = "register not at its reset value";
+
+          // before the acknowledge: done after the reset, acknowledged then
+          if (sweep_ack_time < dev_stop)
+            before_fault = "reg_ack rose before rst_dev_n ended";
+          else if (write && after !== new_value)
+            before_fault = "write acknowledged without being performed";
+          else if (!write && data !== 32'h0)
+            before_fault = sweep_read_fault(data, before_step);
+          else if (!write && after !== 32'h0)
+            before_fault = "register not at its reset value";
+        end
+        SWEEP_MGMT: begin
+          // acknowledged, so rst_mgmt_n came after reg_ack rose
+          if (!may_after)
+            after_fault = "acknowledged although rst_mgmt_n came first";
+          else if (write && after !== new_value)
+            after_fault = "write acknowledged without being performed";
+          else if (!write && data !== old_value)
+            after_fault = sweep_read_fault(data, before_step);
+          else if (!write && after !== old_value)
+            after_fault = "read changed the register";
+          may_before = 1'b0;
+        end
+        default: begin
+          // rst_mgmt_n's rule for the acknowledge, rst_dev_n's for the registers
+          if (!may_after)
+            after_fault = "acknowledged although a reset came first";
+          else if (!write && data !== old_value)
+            after_fault = sweep_read_fault(data, before_step);
+          else if (write && after === new_value)
+            after_fault = "write performed again after an acknowledge";
+          else if (after !== 32'h0)
+            after_fault = "register not at its reset value";
+          may_before = 1'b0;
+        end
+      endcase
+
+      after_ok = may_after && after_fault == "";
+      before_ok = may_before && before_fault == "";
+      if (after_ok)
+        sweep_rows_after++;
+      else if (before_ok)
+        sweep_rows_before++;
+      else if (may_after && may_before)
+        fault = {after_fault, " (or, as before the acknowledge, ", before_fault, ")"};
+      else
+        fault = may_after ? after_fault : before_fault;
+    end else if (fault == "" && !acknowledged) begin
+      // the reissued access sets the register
+      logic [31:0] expected = write ? new_value : sweep_value[target];
+      if (after !== expected)
+        fault = write ? "write acknowledged without being performed" : "read changed the register";
+      else
+        sweep_rows_before++;
+    end
+
+    if (fault != "") begin
+      sweep_failed_steps++;
+      bench_error($sformatf("reset sweep: %s: %s; read 0x%08h, register 0x%08h after, old 0x%08h, new 0x%08h",
+                            fault, what, data, after, old_value, new_value));
+    end
+    sweep_value[target] = after;
+    if (dev_pulse && target == 0)
+      sweep_value[1] = '0;
+    else if (dev_pulse)
+      sweep_value[0] = '0;
+  endtask
+
+  // One step with reg_req held high through a rst_mgmt_n pulse, as a host
+  // that does not lower it would do. The interface takes a request that is
+  // still high when the reset ends as a new access: it must be acknowledged
+  // once after the reset, a write must leave its value and a read must return
+  // the register, which rst_mgmt_n alone does not change.
+  int sweep_held_steps = 0;
+
+  task automatic sweep_held_step(int band, bit write, int cycle_index, int target);
+    logic [15:0] addr = sweep_address(target);
+    logic [31:0] old_value;
+    logic [31:0] new_value = '0;
+    logic [31:0] before_step;
+    logic [31:0] data;
+    logic [31:0] held;
+    logic [31:0] after;
+    bit done;
+    string check;
+    real width = sweep_width(band);
+    real offset = real'(pick(100, 19900)) / 1000.0;
+    realtime request_time;
+    realtime start;
+    realtime stop;
+    string what;
+    string fault = "";
+
+    old_value = sweep_value[target];
+    if (!write && old_value == 32'h0) begin
+      old_value = sweep_fresh(target);
+      sweep_access(1'b1, target, old_value, held, "write before the step");
+    end
+    if (write)
+      new_value = sweep_fresh(target);
+    before_step = sweep_last_read;
+
+    sweep_ack_rose = 1'b0;
+    sweep_ack_in_mgmt_reset = 0;
+    sweep_ack_high_at_release = 0;
+    sweep_watch = 1'b1;
+    fork
+      regs.access(write, addr, new_value, data, done);
+      begin
+        wait (reg_req === 1'b1);
+        request_time = $realtime;
+        start = sweep_off_edges(request_time + SWEEP_MGMT_PERIOD * cycle_index + offset);
+        stop = sweep_off_edges(start + width);
+        #(start - $realtime);
+        rst_mgmt_n = 1'b0;
+        #(stop - 0.001 - $realtime);
+        if (reg_ack !== 1'b0)
+          sweep_ack_high_at_release++;
+        #0.001;
+        rst_mgmt_n = 1'b1;
+      end
+    join
+    sweep_watch = 1'b0;
+    sweep_held_steps++;
+    sweep_band_steps[band]++;
+
+    what = $sformatf("%s of %s with reg_req held, rst_mgmt_n %0.3f ns wide at %0.3f ns in cycle %0d",
+                     write ? "write" : "read", sweep_register_name(target), width, offset, cycle_index);
+    what = {what, reg_req === 1'b1 ? ", reg_req still high" : ""};
+
+    if (sweep_ack_in_mgmt_reset != 0 || sweep_ack_high_at_release != 0)
+      fault = "reg_ack high during rst_mgmt_n";
+    if (!regs.acknowledged && fault == "")
+      fault = "held request not acknowledged after rst_mgmt_n";
+    if (regs.acknowledged && !write) begin
+      sweep_last_read = data;
+      if (data !== old_value && fault == "")
+        fault = sweep_read_fault(data, before_step);
+    end
+
+    // the reads that follow: ID first, then the register
+    begin
+      logic [31:0] allowed [$];
+      allowed.push_back(ID_VALUE);
+      sweep_expect(SWEEP_ID, allowed, "read of ID after the step", held, check);
+      if (check != "" && fault == "")
+        fault = check;
+    end
+    sweep_access(1'b0, target, '0, after, "read of the register after the step");
+    if (fault == "" && after !== (write ? new_value : old_value))
+      fault = write ? "write acknowledged without being performed" : "read changed the register";
+
+    if (fault != "") begin
+      sweep_failed_steps++;
+      bench_error($sformatf("reset sweep: %s: %s; read 0x%08h, register 0x%08h after, old 0x%08h, new 0x%08h",
+                            fault, what, data, after, old_value, new_value));
+    end
+    sweep_value[target] = after;
+  endtask
+
+  // Reset pulses of each kind and width band, started in every clk_mgmt cycle
+  // of a write and a read handshake, each access judged from the ports alone
+  task automatic test_reset_sweep();
+    bringup_plan plan = new();
+    logic [31:0] data;
+    int last_cycle [2][2];
+    int step = 0;
+
+    apply_reset(1'b1, 1'b1, 5);
+    sweep_value = '{32'h0, 32'h0};
+
+    // measure the handshake without resets: the cycle in which reg_ack rises
+    // and the cycle in which it falls again, at several clock phases
+    last_cycle = '{'{0, 0}, '{0, 0}};
+    sweep_ack_cycle = '{'{99, 99}, '{99, 99}};
+    for (int i = 0; i < 8; i++)
+      for (int write = 0; write < 2; write++) begin
+        int target = i % 2;
+        int ack_cycle;
+        int fall_cycle;
+        sweep_access(write, target, sweep_fresh(target), data, "access before the sweep");
+        ack_cycle = int'($floor((sweep_ack_rise - sweep_request_rise) / SWEEP_MGMT_PERIOD));
+        fall_cycle = int'($floor((sweep_ack_fall - sweep_request_rise) / SWEEP_MGMT_PERIOD));
+        if (ack_cycle < sweep_ack_cycle[target][write])
+          sweep_ack_cycle[target][write] = ack_cycle;
+        if (fall_cycle + 1 > last_cycle[target][write])
+          last_cycle[target][write] = fall_cycle + 1;
+      end
+    for (int target = 0; target < 2; target++)
+      progress($sformatf("reset sweep: %s, reg_ack rises in cycle %0d of a write and %0d of a read, pulses up to cycle %0d and %0d",
+                         sweep_register_name(target), sweep_ack_cycle[target][1], sweep_ack_cycle[target][0],
+                         last_cycle[target][1], last_cycle[target][0]));
+
+    // Sweep every kind, band and handshake cycle. Each group takes one of the
+    // two registers, and the seed swaps them.
+    for (int kind = 0; kind < SWEEP_KINDS; kind++)
+      for (int band = 0; band < SWEEP_BANDS; band++) begin
+        int failed_before = sweep_failed_steps;
+        for (int write = 1; write >= 0; write--) begin
+          int target = (kind + band + write + seed) % 2;
+          for (int cycle_index = 0; cycle_index <= last_cycle[target][write]; cycle_index++) begin
+            sweep_step(sweep_kind_t'(kind), band, write, cycle_index, target);
+            step++;
+          end
+        end
+        progress($sformatf("reset sweep: %s, width band %0d, %0d steps so far, %0d failed", sweep_kind_names[kind],
+                           band, step, sweep_failed_steps - failed_before));
+      end
+
+    // Add short rst_dev_n pulses in the cycle in which reg_ack rises and in the
+    // next one, where the released port took a request up again, and as many
+    // aimed at 0.1 to 6 ns after the rise of reg_ack.
+    begin
+      int failed_before = sweep_failed_steps;
+      for (int repeat_index = 0; repeat_index < 6; repeat_index++)
+        for (int write = 1; write >= 0; write--) begin
+          int target = (repeat_index + write + seed) % 2;
+          for (int cycle_index = sweep_ack_cycle[target][write]; cycle_index <= sweep_ack_cycle[target][write] + 1;
+               cycle_index++) begin
+            sweep_step(SWEEP_DEV, repeat_index % 2, write, cycle_index, target);
+            step++;
+            sweep_step(SWEEP_DEV, repeat_index % 2, write, cycle_index, target, 1'b1);
+            step++;
+          end
+        end
+      progress($sformatf("reset sweep: short rst_dev_n pulses around the acknowledge, %0d steps so far, %0d failed", step,
+                         sweep_failed_steps - failed_before));
+    end
+
+    // rst_mgmt_n with reg_req held high through it, in every cycle up to the
+    // one after reg_ack rises, each width band
+    begin
+      int failed_before = sweep_failed_steps;
+      for (int band = 0; band < SWEEP_BANDS; band++)
+        for (int write = 1; write >= 0; write--) begin
+          int target = (band + write + seed) % 2;
+          for (int cycle_index = 0; cycle_index <= sweep_ack_cycle[target][write] + 1; cycle_index++) begin
+            sweep_held_step(band, write, cycle_index, target);
+            step++;
+          end
+        end
+      progress($sformatf("reset sweep: rst_mgmt_n with reg_req held, %0d steps, %0d steps so far, %0d failed",
+                         sweep_held_steps, step, sweep_failed_steps - failed_before));
+      if (sweep_held_steps == 0)
+        bench_error("reset sweep: no step with reg_req held");
+    end
+
+    // counts by kind and phase
+    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
+      string line = $sformatf("reset sweep: %-11s", sweep_kind_names[kind]);
+      for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
+        line = {line, $sformatf(", %0d %s", sweep_steps[kind][phase], sweep_phase_names[phase])};
+        if (sweep_steps[kind][phase] == 0)
+          bench_error($sformatf("reset sweep: no %s step in the %s cycle", sweep_kind_names[kind],
+                                sweep_phase_names[phase]));
+      end
+      progress(line);
+    end
+    progress($sformatf("reset sweep: %0d steps, by width band %0d %0d %0d %0d %0d", step, sweep_band_steps[0],
+                       sweep_band_steps[1], sweep_band_steps[2], sweep_band_steps[3], sweep_band_steps[4]));
+    progress($sformatf("reset sweep: %0d passed as reset before the acknowledge, %0d as after it, %0d within %0.1f ns of the rise, %0d cut and issued again, %0d failed",
+                       sweep_rows_before, sweep_rows_after, sweep_near_edge, SWEEP_NEAR, sweep_unacknowledged,
+                       sweep_failed_steps));
+
+    // the block must still come up after the sweep
+    bring_up(plan, "bring-up after the sweep");
+  endtask
+
   // Short bring-up for the four-state simulation, where every control output
   // must be known once reset has acted
   task automatic test_fourstate();
--- a/tb/reg_driver.sv
+++ b/tb/reg_driver.sv
@@ -83,6 +83,9 @@
   logic [31:0] result_rdata = '0;
   bit result_done = 1'b0;
 
+  // Set when the host takes reg_ack, and kept when a later abort clears result_done
+  bit acknowledged = 1'b0;
+
   // One four-phase access. done is 0 when the test aborted it or it timed out.
   task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit done);
@@ -102,6 +105,7 @@
     wait (requests != completions);
     result_done = 1'b0;
     result_rdata = '0;
+    acknowledged = 1'b0;
 
     @(negedge clk_mgmt);
     if (!abort) begin
@@ -123,6 +127,7 @@
           result_rdata = reg_rdata;
           scramble_bus();
           result_done = 1'b1;
+          acknowledged = 1'b1;
           lingering = 1'b1;
           for (int held = 0; held < linger_cycles && !abort; held++)
             @(negedge clk_mgmt);
