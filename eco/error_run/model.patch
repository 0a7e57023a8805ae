--- a/model/lsync_model.py
+++ b/model/lsync_model.py
@@ -311,7 +311,10 @@
     def _enter(self, state, edge):
         self.state = state
         self.k_count = 0
-        self.error_run = 0
+        # A run of errored octets spans WAIT, ILAS and DATA, so only CGS clears it. The hold-off
+        # starts in CGS.
+        if state == CGS:
+            self.error_run = 0
         self.align_pending = False
         self.position = 0
         if state != DATA and self.phases and self.phases[-1].leave_edge is None:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -303,6 +303,37 @@
     assert rx.code_errors == errors
 
 
+# First octets of runs around the first /R/ (octet 0 of multiframe 3) and the first data
+# octet (octet 0 of multiframe 7) at sync boundary 2
+ERROR_RUN_STARTS = ([(2, 30), (2, 31), (3, 0), (3, 1), (3, 2)]
+                    + [(6, 29), (6, 30), (6, 31), (7, 0), (7, 1), (7, 2), (7, 3), (7, 4)])
+
+
+@pytest.mark.parametrize("errors", [3, 4], ids=lambda errors: f"{errors}errors")
+@pytest.mark.parametrize("link_delay", [0, 1, 44], ids=lambda delay: f"delay{delay}")
+@pytest.mark.parametrize("j, o", ERROR_RUN_STARTS, ids=[f"mf{j}_octet{o}" for j, o in ERROR_RUN_STARTS])
+def test_error_run_across_state_change(j, o, link_delay, errors):
+    octets = model.transmit_lane(random_samples(64, seed=9), sync_boundary=2,
+                                 link_delay=link_delay)
+    first = octet_index(j, o)
+    for octet in octets[first:first + errors]:
+        octet.err = 1
+    rx = model.receive_lane(octets, sync_boundary=2)
+    assert rx.code_errors == errors
+    if errors < model.CODE_ERROR_LIMIT:
+        assert rx.state == model.DATA
+        assert rx.phases[0].leave_edge is None
+        return
+
+    # The lane leaves at the fourth octet, before or after it has entered DATA
+    assert rx.state == model.CGS
+    last = first + errors - 1
+    if last < octet_index(7, 0):
+        assert rx.phases == []
+    else:
+        assert rx.phases[0].leave_edge == octets[last].edge
+
+
 def test_sync_fall_holds_off_for_40_cycles():
     octets = data_phase_octets()
     rx = model.receive_lane(octets, sync_boundary=2)
