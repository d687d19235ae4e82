--- a/rtl/mecc_regs.sv
+++ b/rtl/mecc_regs.sv
@@ -17,4 +17,6 @@
   output logic        enable,
   output logic [2:0]  retry_limit,
+  output logic [2:0]  write_reserve,
+  output logic [2:0]  write_reserve_next,
   output logic [9:0]  die_fail_mask,
   input  logic [6:0]  free_count,
@@ -63,12 +65,15 @@
   assign read_strobe = access_start && !access_table && !ring_req_write;
 
-  // CTRL keeps ENABLE and RETRY_LIMIT in one register
-  logic [3:0] control;
+  // CTRL keeps ENABLE, RETRY_LIMIT and WRITE_RESERVE in one register
+  logic [6:0] control;
+  logic       control_write;
+
+  assign control_write = write_strobe && ring_req_addr == ADDR_CTRL;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      control <= 4'b0100;
-    end else if (write_strobe && ring_req_addr == ADDR_CTRL) begin
-      control <= ring_req_wdata[3:0];
+      control <= 7'b0000100;
+    end else if (control_write) begin
+      control <= ring_req_wdata[6:0];
     end
   end
@@ -76,4 +81,11 @@
   assign enable = control[0];
   assign retry_limit = control[3:1];
+  assign write_reserve = control[6:4];
+
+  // The tracker's ready promise needs the field's next value. It is taken
+  // ahead of the reset term, which keeps the reset tree out of the accept
+  // loop. In a reset cycle host_cmd_ready is cleared anyway, so the promise
+  // is not used then.
+  assign write_reserve_next = control_write ? ring_req_wdata[6:4] : control[6:4];
 
   // DIE_FAIL and table indices
@@ -130,5 +142,5 @@
   always_comb begin
     case (ring_req_addr)
-      ADDR_CTRL: read_value = {12'd0, control};
+      ADDR_CTRL: read_value = {9'd0, control};
       ADDR_DIE_FAIL: read_value = {6'd0, die_fail_mask};
       ADDR_STATUS: read_value = {15'd0, idle};
--- a/rtl/mecc_tracker.sv
+++ b/rtl/mecc_tracker.sv
@@ -8,4 +8,6 @@
   input  logic         reset,
   input  logic [2:0]   retry_limit,
+  input  logic [2:0]   write_reserve,
+  input  logic [2:0]   write_reserve_next,
   output logic [6:0]   free_count,
   output logic         idle,
@@ -284,6 +286,12 @@
   logic               found;
   logic [5:0]         found_entry;
-
-  assign cmd_accept = cmd_valid && free_count != 7'd0 && (!cmd_partial || mask_count != 3'd4);
+  logic               free_over_reserve;
+  logic               free_over_reserve_one;
+  logic               free_at_reserve;
+  logic               free_open_next;
+
+  // A write must leave at least WRITE_RESERVE entries free
+  assign cmd_accept = cmd_valid && free_count != 7'd0 && (!cmd_write || free_count > {4'd0, write_reserve})
+                      && (!cmd_partial || mask_count != 3'd4);
   assign cmd_entry = tail;
   assign free_next = free_count - {6'd0, cmd_accept} + {6'd0, retire};
@@ -294,5 +302,16 @@
   assign mask_full_next = mask_pop ? mask_count == 3'd4 && mask_push
                                    : (mask_count == 3'd4 && !mask_push) || (mask_count == 3'd3 && mask_push);
-  assign cmd_open_next = free_next != 7'd0 && !mask_full_next;
+
+  // The promise compares the registered count with the field's next value
+  // once for each way the count can move, and cmd_accept and retire only
+  // choose the result. This keeps the subtract off the late cmd_accept path,
+  // and it is the form of the ECO netlist, which a compare on free_next would
+  // differ from at counts above 64 that never occur.
+  assign free_over_reserve = free_count > {4'd0, write_reserve_next};
+  assign free_over_reserve_one = free_count > {4'd0, write_reserve_next} + 7'd1;
+  assign free_at_reserve = free_count >= {4'd0, write_reserve_next};
+  assign free_open_next = cmd_accept == retire ? free_over_reserve
+                                               : (cmd_accept ? free_over_reserve_one : free_at_reserve);
+  assign cmd_open_next = free_open_next && !mask_full_next;
 
   // An entry retiring in this cycle is reused one cycle later, so it is never
--- a/rtl/mecc.sv
+++ b/rtl/mecc.sv
@@ -77,4 +77,6 @@
   logic        enable;
   logic [2:0]  retry_limit;
+  logic [2:0]  write_reserve;
+  logic [2:0]  write_reserve_next;
   logic [9:0]  die_fail_mask;
   logic [6:0]  free_count;
@@ -236,4 +238,6 @@
     .reset               (core_reset),
     .retry_limit         (retry_limit),
+    .write_reserve       (write_reserve),
+    .write_reserve_next  (write_reserve_next),
     .free_count          (free_count),
     .idle                (idle),
@@ -459,4 +463,6 @@
     .enable              (enable),
     .retry_limit         (retry_limit),
+    .write_reserve       (write_reserve),
+    .write_reserve_next  (write_reserve_next),
     .die_fail_mask       (die_fail_mask),
     .free_count          (free_count),
