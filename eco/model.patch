--- a/model/mecc_model.py
+++ b/model/mecc_model.py
@@ -39,6 +39,7 @@
 CONFIG_INPUTS = [
     ("enable", 1), ("retry_limit", 3), ("die_fail_mask", 10), ("table_req", 1),
     ("table_wear", 1), ("table_write", 1), ("table_index", 10), ("table_wdata", 16),
+    ("write_reserve", 3), ("write_reserve_next", 3),
 ]
 
 # Core outputs into the register file, compared as probes
@@ -51,8 +52,8 @@
 # What a run exercised, counted by the model
 STATS = [
     "accepted", "chained", "accepted as head retires", "refused, tracker full",
-    "refused, mask queue full", "response bypass", "solver lines", "erasure steps",
-    "solver held at last step", "decoded", "decode failed", "deepest mask queue",
+    "refused, mask queue full", "refused, write reserve", "response bypass", "solver lines",
+    "erasure steps", "solver held at last step", "decoded", "decode failed", "deepest mask queue",
 ]
 
 # Nets between the units, traced for diagnosis only
@@ -379,7 +380,8 @@
         s.rr_mask_entry, s.rr_mask_data = self.masks[self.mask_read]
 
         # Accept decision, the first critical loop
-        w.accept = bool(s.cmd_valid and self.free_count != 0
+        w.reserve_held = bool(s.cmd_write and self.free_count <= s.write_reserve)
+        w.accept = bool(s.cmd_valid and self.free_count != 0 and not w.reserve_held
                         and (not s.cmd_partial or self.mask_count != MASK_DEPTH))
         s.cmd_accept = int(w.accept)
         s.cmd_entry = self.tail
@@ -425,7 +427,17 @@
         w.mask_pop = bool(s.rr_mask_valid and s.rr_mask_grant)
         w.mask_count_next = (self.mask_count + int(w.mask_push) - int(w.mask_pop)) & 7
         w.free_next = (self.free_count - int(w.accept) + int(w.retire)) & 0x7F
-        s.cmd_open_next = int(w.free_next != 0 and w.mask_count_next != MASK_DEPTH)
+
+        # The RTL compares the registered count with the field's next value,
+        # once for each way the count moves
+        reserve = s.write_reserve_next
+        if w.accept == w.retire:
+            free_open = self.free_count > reserve
+        elif w.accept:
+            free_open = self.free_count > reserve + 1
+        else:
+            free_open = self.free_count >= reserve
+        s.cmd_open_next = int(free_open and w.mask_count_next != MASK_DEPTH)
 
     def clock(self, s, i):
         w = self.w
@@ -1292,7 +1304,9 @@
         stats["accepted as head retires"] += w.accept and w.retire
         stats["refused, tracker full"] += bool(s.cmd_valid and self.tracker.free_count == 0)
         stats["refused, mask queue full"] += bool(s.cmd_valid and self.tracker.free_count != 0
-                                                  and not w.accept)
+                                                  and not w.reserve_held and not w.accept)
+        stats["refused, write reserve"] += bool(s.cmd_valid and self.tracker.free_count != 0
+                                                and w.reserve_held)
         stats["response bypass"] += bool(w.bypass and w.head_read)
         stats["solver lines"] += s.dirty_push
         stats["erasure steps"] += bool(self.solver.active and self.solver.step < len(self.solver.erasures))
--- a/tests/model/harness.sv
+++ b/tests/model/harness.sv
@@ -539,7 +539,7 @@
           default: request(1'b1, ADDR_DIE_FAIL, 16'h0007 << below(ring_random, 7));
         endcase
       end else if (choice < 7) begin
-        request(1'b1, ADDR_CTRL, 16'(1 + 2 * below(ring_random, 4)));
+        request(1'b1, ADDR_CTRL, 16'(1 + 2 * below(ring_random, 4) + 16 * below(ring_random, 8)));
       end else if (choice < 8) begin
         request(1'b1, ADDR_CTRL, 16'h0000);
         request(1'b1, ADDR_CTRL, 16'h0005);
@@ -599,9 +599,10 @@
             host_cmd_ready, host_rsp_valid, host_rsp_write, host_rsp_status, host_rsp_rdata,
             media_cmd_valid, media_cmd_write, media_cmd_addr, media_cmd_tag, media_wr_valid,
             media_wr_data, scan_out);
-    $fwrite(trace_file, " | %h %h %h %h %h %h %h %h",
+    $fwrite(trace_file, " | %h %h %h %h %h %h %h %h %h %h",
             u_mecc.enable, u_mecc.retry_limit, u_mecc.die_fail_mask, u_mecc.table_req,
-            u_mecc.table_wear, u_mecc.table_write, u_mecc.table_index, u_mecc.table_wdata);
+            u_mecc.table_wear, u_mecc.table_write, u_mecc.table_index, u_mecc.table_wdata,
+            u_mecc.write_reserve, u_mecc.write_reserve_next);
     $fwrite(trace_file, " | %h %h %h %h %h %h",
             u_mecc.free_count, u_mecc.idle, u_mecc.event_corrected, u_mecc.event_uncorrectable,
             u_mecc.table_done, u_mecc.table_rdata);
