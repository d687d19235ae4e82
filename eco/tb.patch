--- a/tb/mecc_tb_commands.sv
+++ b/tb/mecc_tb_commands.sv
@@ -1,7 +1,7 @@
 // Host commands of a run, in the order they are offered
 class mecc_tb_commands;
 
-  localparam int MAX_COMMANDS = 4096;
+  localparam int MAX_COMMANDS = 16384;
 
     typedef struct {
       bit            write;
--- a/tb/mecc_tb.sv
+++ b/tb/mecc_tb.sv
@@ -173,6 +173,13 @@
   int miscorrections = 0;
   bit have_read_rdata = 1'b0;
   logic [511:0] last_read_rdata = '0;
+  longint reset_end_edge = 0;
+
+  // WRITE_RESERVE as firmware set it. From the data flit of a CTRL write to
+  // its response the field may hold either value.
+  int reserve_bench = 0;
+  int reserve_pending = -1;
+  int reserve_seq = -1;
 
   function automatic logic [511:0] reference_line(logic [29:0] address);
     if (reference.exists(address)) return reference[address];
@@ -613,6 +620,97 @@
     end
   endtask
 
+  // Accept-loop monitor, from the ports alone. A held command is accepted by
+  // its rule under the write reserve, and an entry is freed in the cycle
+  // after its response is loaded. A command taken at the port means that
+  // every command before it has been accepted, so the count is exact again
+  // at every take.
+  int monitor_taken = 0;
+  int monitor_retired = 0;
+  int monitor_held = -1;
+  bit monitor_exact = 1'b1;
+  int monitor_expect = -1;
+  bit monitor_rsp_valid = 1'b0;
+  bit monitor_rsp_ready = 1'b0;
+  int reserve_refusals = 0;
+  int reserve_read_accepts = 0;
+  int reserve_edge_accepts = 0;
+
+  task automatic monitor_clear();
+    monitor_taken = 0;
+    monitor_retired = 0;
+    monitor_held = -1;
+    monitor_exact = 1'b1;
+    monitor_expect = -1;
+    monitor_rsp_valid = 1'b0;
+    monitor_rsp_ready = 1'b0;
+  endtask
+
+  task automatic monitor_accept_loop();
+    bit ready = host_cmd_ready;
+    bit take = host_cmd_valid && host_cmd_ready;
+    bit retire = host_rsp_valid && (!monitor_rsp_valid || monitor_rsp_ready);
+    bit field_known = reserve_pending < 0;
+    bit port_known = field_known && enable_allowed && !enable_unknown && edge_count - reset_end_edge > 8;
+    int field_low = field_known || reserve_pending > reserve_bench ? reserve_bench : reserve_pending;
+    int field_high = field_known || reserve_pending < reserve_bench ? reserve_bench : reserve_pending;
+    int free = 64 - monitor_taken + monitor_retired + (monitor_held >= 0 ? 1 : 0);
+    int masks = 0;
+    bit known = monitor_exact;
+    bit accept = 1'b0;
+
+    foreach (pending[i]) masks += int'(mecc_tb_commands::cmds[pending[i]].partial);
+
+    if (monitor_expect >= 0)
+      check(ready == monitor_expect[0], $sformatf("host_cmd_ready %0d, expected %0d from %0d free entries and WRITE_RESERVE %0d",
+                                                  ready, monitor_expect, free, reserve_bench));
+    monitor_expect = -1;
+
+    // The held command: a ready port promises its accept in this cycle
+    if (known && monitor_held >= 0) begin
+      bit write = mecc_tb_commands::cmds[monitor_held].write;
+      bit refused = write ? free <= field_low : free == 0;
+      bit allowed = write ? free > field_high : free != 0;
+      if (ready) begin
+        check(!refused, $sformatf("%s accepted with %0d entries free and WRITE_RESERVE %0d", describe(monitor_held), free, field_low));
+        accept = 1'b1;
+      end else if (refused) begin
+        accept = 1'b0;
+      end else if (allowed && !(mecc_tb_commands::cmds[monitor_held].partial && masks > 4)) begin
+        accept = 1'b1;
+      end else begin
+        known = 1'b0;
+      end
+      if (known && field_known) begin
+        if (write && refused && free != 0) reserve_refusals++;
+        if (!write && accept && free <= reserve_bench) reserve_read_accepts++;
+        if (write && accept && free == reserve_bench + 1) reserve_edge_accepts++;
+      end
+    end
+
+    // host_cmd_ready of the next cycle. With four partial writes open the
+    // mask queue may be full, which only ever holds ready low.
+    if (known && port_known) begin
+      bit stays = monitor_held >= 0 && !accept;
+      int free_next = free - int'(accept) + int'(retire);
+      if (!(ready || stays)) monitor_expect = 1;
+      else if (free_next <= reserve_bench) monitor_expect = 0;
+      else if (masks <= 3) monitor_expect = 1;
+    end
+
+    if (known && accept) monitor_held = -1;
+    if (take) begin
+      monitor_held = host_queue[0];
+      monitor_taken++;
+      monitor_exact = 1'b1;
+    end else begin
+      monitor_exact = known;
+    end
+    monitor_retired += int'(retire);
+    monitor_rsp_valid = host_rsp_valid;
+    monitor_rsp_ready = host_rsp_ready;
+  endtask
+
   // Outputs offered and not taken must hold
   task automatic check_holds();
     if (held_rsp)
@@ -682,8 +780,10 @@
       rsp_seen = 1'b0;
       last_progress_edge = edge_count;
       if (host_cmd_ready && edge_count - reset_edge > (test_mode ? 1 : 4)) check(1'b0, "host_cmd_ready is high during reset");
+      monitor_clear();
     end else begin
       check_holds();
+      monitor_accept_loop();
       take_response();
       check_media_read_order();
       take_media_write_beat();
@@ -724,6 +824,11 @@
     response_header_time[seq] = rx_header_time;
     if (mecc_tb_ring::request_header[seq][14] && mecc_tb_ring::request_header[seq][5:0] == CTRL && !mecc_tb_ring::request_data[seq][0])
       enable_allowed = 1'b0;
+    if (seq == reserve_seq) begin
+      reserve_bench = reserve_pending;
+      reserve_pending = -1;
+      reserve_seq = -1;
+    end
   endtask
 
   task automatic collect_flit(logic [15:0] flit);
@@ -759,6 +864,8 @@
       if (mecc_tb_ring::request_header[seq][5:0] == CTRL) begin
         retry_limit_bench = int'(mecc_tb_ring::request_data[seq][3:1]);
         if (mecc_tb_ring::request_data[seq][0]) enable_allowed = 1'b1;
+        reserve_pending = int'(mecc_tb_ring::request_data[seq][6:4]);
+        reserve_seq = seq;
       end
       if (mecc_tb_ring::request_header[seq][5:0] == DIE_FAIL) die_fail_bench = mecc_tb_ring::request_data[seq][9:0];
     end
@@ -823,16 +930,16 @@
   endfunction
 
   // Firmware
-  task automatic enable_engine(int retry_limit);
+  task automatic enable_engine(int retry_limit, int field = -1);
     int head = host_queue.size() > 0 ? host_queue[0] : -1;
-    ring_write(CTRL, {12'd0, 3'(retry_limit), 1'b1});
+    ring_write(CTRL, {9'd0, 3'(field < 0 ? reserve_bench : field), 3'(retry_limit), 1'b1});
     repeat (4) @(negedge clk);
     if (head >= 0)
       check(mecc_tb_commands::cmds[head].accepted, $sformatf("command %0d offered before ENABLE was not taken once it was set", head));
   endtask
 
   task automatic disable_engine();
-    ring_write(CTRL, {12'd0, 3'(retry_limit_bench), 1'b0});
+    ring_write(CTRL, {9'd0, 3'(reserve_bench), 3'(retry_limit_bench), 1'b0});
   endtask
 
   task automatic load_tables();
@@ -862,7 +969,11 @@
 
   task automatic set_retry_limit(int limit);
     wait_idle();
-    ring_write(CTRL, {12'd0, 3'(limit), 1'b1});
+    ring_write(CTRL, {9'd0, 3'(reserve_bench), 3'(limit), 1'b1});
+  endtask
+
+  task automatic set_reserve(int field);
+    ring_write(CTRL, {9'd0, 3'(field), 3'(retry_limit_bench), 1'b1});
   endtask
 
   task automatic wait_cycles(int count);
@@ -959,6 +1070,9 @@
     end
     die_fail_bench = '0;
     retry_limit_bench = 2;
+    reserve_bench = 0;
+    reserve_pending = -1;
+    reserve_seq = -1;
     corrected_count = 0;
     uncorrectable_count = 0;
     have_read_rdata = 1'b0;
@@ -966,6 +1080,7 @@
     repeat (cycles) @(negedge clk);
     rst_n = 1'b1;
     reset_release_time = $realtime;
+    reset_end_edge = edge_count;
   endtask
 
   task automatic ring_reset_pulse(int cycles);
@@ -1042,6 +1157,7 @@
     real write_rate;
     regions = '{1, 77, 512, 1023};
     firmware_setup(10'd0, 2);
+    expect_register(CTRL, 16'h0005, "CTRL with WRITE_RESERVE at 0");
     latency_enforced = 1'b1;
 
     // Reads still return out of order through their random delays, but none is starved
@@ -1573,7 +1689,7 @@
     probe = post_read({10'd21, 20'h1234});
     used_lines[{10'd21, 20'h1234}] = 1'b1;
     ring_write(CTRL, 16'hfffe);
-    expect_register(CTRL, 16'h000e, "CTRL after writing ffff but ENABLE");
+    expect_register(CTRL, 16'h007e, "CTRL after writing ffff but ENABLE");
     ring_write(CTRL, 16'h0004);
     ring_write(DIE_FAIL, 16'hffff);
     expect_register(DIE_FAIL, 16'h03ff, "DIE_FAIL after writing ffff");
@@ -1777,6 +1893,7 @@
       check(pending.size() > 0, "no line in flight when the core reset came");
       $display("core reset with %0d lines in flight, %0d media reads and %0d media writes open",
                pending.size(), read_ids.size() + (burst_active ? 1 : 0), write_ids.size());
+      set_reserve(pass == 0 ? 5 : 7);
 
       // A ring read on its way when the reset comes, one during it, one right after
       ring_request(1'b0, CTRL, 16'd0, early);
@@ -1789,9 +1906,9 @@
         end
       join
       ring_request(1'b0, CTRL, 16'd0, after);
-      offered = post_read(pool[0]);
+      offered = post_write(pool[0], '1);
       ring_wait(early, value);
-      check(value == 16'h0004 || value == (pass == 0 ? 16'h000b : 16'h0007),
+      check(value == 16'h0004 || value == (pass == 0 ? 16'h005b : 16'h0077),
             $sformatf("CTRL read across the core reset gives %h", value));
       ring_wait(during, value);
       check(value == 16'h0004, $sformatf("CTRL read during the core reset gives %h", value));
@@ -1811,8 +1928,10 @@
       wait_cycles(100);
       check(!mecc_tb_commands::cmds[offered].accepted, "command taken after core reset before ENABLE");
 
+      // The first write after ENABLE finds every entry free, whatever the field
       ring_write(DIE_FAIL, 16'h0010);
-      enable_engine(pass == 0 ? 3 : 5);
+      enable_engine(pass == 0 ? 3 : 5, 7);
+      set_reserve(pass == 0 ? 6 : 0);
       post_mix(pool, 100, 4, 20);
       wait_idle();
       check_counters();
@@ -1866,6 +1985,7 @@
     logic [15:0] previous;
     regions = '{27, 555};
     firmware_setup(10'b00010_00000, 3);
+    set_reserve(5);
     ring_write(MAP_INDEX, 16'h0155);
     ring_write(WEAR_INDEX, 16'h0066);
     for (int n = 0; n < 30; n++) pool.push_back(fresh_line());
@@ -1908,15 +2028,36 @@
     ring_out_ready_mode = READY_HIGH;
     ring_request(1'b0, CTRL, 16'd0, after);
     ring_wait(after, value);
-    check(value == 16'h0007, $sformatf("CTRL %h after ring reset", value));
+    check(value == 16'h0057, $sformatf("CTRL %h after ring reset", value));
 
     // The reset lands with forwarded packets inside the node
     forward_some(3);
     repeat (3) @(negedge ring_clk);
     ring_reset_pulse(4);
-    expect_register(CTRL, 16'h0007, "CTRL after ring resets");
+    expect_register(CTRL, 16'h0057, "CTRL after ring resets");
     expect_register(DIE_FAIL, 16'h0040, "DIE_FAIL after ring resets");
 
+    // A write waits on the field when the ring reset comes, and the first
+    // host command and ring read after it meet the field as it stands
+    begin
+      int taken;
+      int behind;
+      wait_idle();
+      media_cmd_ready_mode = READY_LOW;
+      for (int n = 0; n < 61; n++) void'(post_write(fresh_line(), '1));
+      wait_settled(taken);
+      check(taken == 60, $sformatf("%0d writes taken at WRITE_RESERVE 5 with no line retiring, expected 60", taken));
+      ring_reset_pulse(4);
+      behind = post_read(fresh_line());
+      ring_request(1'b0, CTRL, 16'd0, after);
+      ring_wait(after, value);
+      check(value == 16'h0057, $sformatf("CTRL %h in the first ring read after a ring reset", value));
+      expect_register(FREE_ENTRIES, 16'd5, "FREE_ENTRIES with a write waiting across a ring reset");
+      check(!mecc_tb_commands::cmds[behind].accepted, "read behind a waiting write taken after a ring reset");
+      media_cmd_ready_mode = READY_HIGH;
+      wait_idle();
+    end
+
     // Streaming media writes hold a WEAR_DATA write off the WEAR port, and a
     // ring reset drops it. Physical region 5 carries no traffic in this run.
     begin
@@ -1955,7 +2096,7 @@
     ring_reset_pulse(2);
     @(negedge ring_clk);
     test_mode = 1'b0;
-    expect_register(CTRL, 16'h0007, "CTRL after a ring reset in test mode");
+    expect_register(CTRL, 16'h0057, "CTRL after a ring reset in test mode");
     wait_idle();
     check_counters();
     read_back_all();
@@ -2041,6 +2182,193 @@
     read_back_all();
   endtask
 
+  // Lines taken at the port once the port has been quiet for 60 cycles
+  task automatic wait_settled(output int taken);
+    int stable = 0;
+    taken = pending.size();
+    while (stable < 60) begin
+      @(negedge clk);
+      if (pending.size() == taken) stable++;
+      else stable = 0;
+      taken = pending.size();
+    end
+  endtask
+
+  // With the media command port stalled no line retires, so the port takes
+  // exactly the commands that the rules let in, and one more that waits in
+  // the input register.
+  task automatic reserve_hold(int field, int writes, int reads, bit partial);
+    int taken;
+    int expected;
+    int late;
+    wait_idle();
+    set_reserve(field);
+    media_cmd_ready_mode = READY_LOW;
+    for (int n = 0; n < writes; n++) void'(post_write(fresh_line(), partial ? mecc_tb_random::mask() : '1));
+    for (int n = 0; n < reads; n++) void'(post_read(fresh_line()));
+    wait_settled(taken);
+    expected = writes <= 64 - field ? writes + (reads <= 64 - writes ? reads : 65 - writes) : 65 - field;
+    check(taken == expected, $sformatf("%0d of %0d writes and %0d reads taken at WRITE_RESERVE %0d, expected %0d",
+                                       taken, writes, reads, field, expected));
+    expect_register(FREE_ENTRIES, 16'(64 - taken + (host_queue.size() > 0 ? 1 : 0)), $sformatf("FREE_ENTRIES at WRITE_RESERVE %0d", field));
+
+    // Whatever comes next waits behind the held command
+    late = reads > 0 ? post_write(fresh_line(), '1) : post_read(fresh_line());
+    wait_cycles(40);
+    check(!mecc_tb_commands::cmds[late].accepted, $sformatf("%s taken behind a held command", describe(late)));
+    media_cmd_ready_mode = READY_HIGH;
+    wait_idle();
+  endtask
+
+  // A write waits at the field while it falls and rises
+  task automatic reserve_fall_and_rise();
+    int taken;
+    int waiting;
+    int behind;
+    wait_idle();
+    set_reserve(4);
+    media_cmd_ready_mode = READY_LOW;
+    for (int n = 0; n < 60; n++) void'(post_write(fresh_line(), '1));
+    waiting = post_write(fresh_line(), '1);
+    void'(post_write(fresh_line(), '1));
+    behind = post_read(fresh_line());
+    wait_settled(taken);
+    check(taken == 61, $sformatf("%0d commands taken at WRITE_RESERVE 4, expected 61", taken));
+    check(!mecc_tb_commands::cmds[behind].accepted, "read taken behind a write waiting on WRITE_RESERVE");
+
+    // A rise leaves it waiting, a fall lets it and the commands behind it in
+    set_reserve(7);
+    wait_settled(taken);
+    check(taken == 61, $sformatf("%0d commands taken after WRITE_RESERVE rose to 7, expected 61", taken));
+    set_reserve(2);
+    wait_settled(taken);
+    check(taken == 63 && host_queue.size() == 0, $sformatf("%0d commands taken after WRITE_RESERVE fell to 2, expected 63", taken));
+    expect_register(FREE_ENTRIES, 16'd1, "FREE_ENTRIES after the waiting write and the two behind it");
+    media_cmd_ready_mode = READY_HIGH;
+    wait_idle();
+
+    // The example of the specification: with WRITE_RESERVE 2 and 3 entries
+    // free a write leaves 2, and the next write and a read behind it wait
+    // until the head retires
+    set_reserve(2);
+    media_cmd_ready_mode = READY_LOW;
+    for (int n = 0; n < 62; n++) void'(post_write(fresh_line(), '1));
+    waiting = post_write(fresh_line(), '1);
+    behind = post_read(fresh_line());
+    wait_settled(taken);
+    check(taken == 63, $sformatf("%0d commands taken at WRITE_RESERVE 2, expected 63", taken));
+    expect_register(FREE_ENTRIES, 16'd2, "FREE_ENTRIES with a write and a read waiting at WRITE_RESERVE 2");
+    check(!mecc_tb_commands::cmds[behind].accepted, "read taken behind a write waiting with two entries free");
+    ready_percent = 10;
+    media_cmd_ready_mode = READY_RANDOM;
+    wait_idle();
+    ready_percent = 60;
+    media_cmd_ready_mode = READY_HIGH;
+  endtask
+
+  // The field rises from 0 to 6 while writes arrive one per cycle. The
+  // request leaves at a fixed ring edge and the writes start a sweep of clk
+  // cycles after the edge before it, so that the rise lands with the free
+  // count above, at and below 6.
+  task automatic reserve_rise_sweep();
+    logic [29:0] lines [$];
+    bit outcomes [int];
+    for (int n = 0; n < 70; n++) lines.push_back(fresh_line());
+    for (int delay = 0; delay < 30; delay++) begin
+      int seq;
+      int taken;
+      longint start;
+      logic [15:0] value;
+      wait_idle();
+      set_reserve(0);
+      media_cmd_ready_mode = READY_LOW;
+      @(negedge ring_clk);
+      start = ring_edge_count;
+      wait_cycles(delay);
+      foreach (lines[n]) void'(post_write(lines[n], '1));
+      while (ring_edge_count < start + 4) @(negedge ring_clk);
+      ring_request(1'b1, CTRL, {9'd0, 3'd6, 3'(retry_limit_bench), 1'b1}, seq);
+      ring_wait(seq, value);
+      wait_settled(taken);
+      ring_read(FREE_ENTRIES, value);
+      check(value <= 16'd6 && taken == 65 - int'(value),
+            $sformatf("%0d writes taken and FREE_ENTRIES %0d after WRITE_RESERVE rose to 6 (delay %0d)", taken, value, delay));
+      $display("rise of WRITE_RESERVE to 6, writes %0d cycles after the ring edge: %0d entries left free", delay, value);
+      outcomes[int'(value)] = 1'b1;
+      media_cmd_ready_mode = READY_HIGH;
+    end
+    wait_idle();
+    check(outcomes.exists(6) && outcomes.exists(0) && outcomes.size() >= 5,
+          "the rise of WRITE_RESERVE did not land over the whole range of free counts");
+  endtask
+
+  // Decodes that fail are read again in their own entries with no entry
+  // free and the field at 7, and writes behind them wait for 8 free entries
+  task automatic reserve_reissue();
+    int batch [$];
+    int writes [$];
+    wait_idle();
+    set_retry_limit(2);
+    set_reserve(7);
+    for (int n = 0; n < 64; n++) batch.push_back(post_faulty_read(fresh_line(), 9, '0));
+    for (int n = 0; n < 4; n++) writes.push_back(post_write(fresh_line(), n % 2 == 0 ? '1 : mecc_tb_random::mask()));
+    void'(post_read(fresh_line()));
+    wait_idle();
+    foreach (batch[i]) begin
+      expect_attempts(batch[i], 3);
+      expect_status(batch[i], 2);
+    end
+    foreach (writes[i]) check(mecc_tb_commands::cmds[writes[i]].responded, $sformatf("%s never answered", describe(writes[i])));
+    check_counters();
+  endtask
+
+  // WRITE_RESERVE held and changed in sustained traffic, the accept-loop
+  // monitor checking every cycle
+  task automatic run_reserve();
+    logic [29:0] pool [$];
+    // Tables first, because the run may follow another one with ENABLE set
+    regions = '{35, 888};
+    load_tables();
+    ring_write(DIE_FAIL, 16'h0000);
+    enable_engine(2);
+    host_rsp_ready_mode = READY_HIGH;
+    media_cmd_ready_mode = READY_HIGH;
+    media_wr_ready_mode = READY_HIGH;
+    ready_percent = 60;
+    media_random_order = 1'b1;
+    media_delay_min = 4;
+    media_delay_max = 24;
+
+    reserve_hold(1, 70, 0, 1'b0);
+    reserve_hold(4, 70, 0, 1'b1);
+    reserve_hold(7, 70, 0, 1'b0);
+    reserve_hold(2, 62, 5, 1'b0);
+    reserve_hold(7, 57, 10, 1'b0);
+    reserve_fall_and_rise();
+    reserve_rise_sweep();
+    reserve_reissue();
+
+    // Random traffic with the field changed in mid-traffic
+    for (int n = 0; n < 30; n++) pool.push_back(fresh_line());
+    media_cmd_ready_mode = READY_RANDOM;
+    host_rsp_ready_mode = READY_RANDOM;
+    ready_percent = 35;
+    post_mix(pool, 500, 4, 10);
+    while (host_queue.size() > 0) begin
+      set_reserve(mecc_tb_random::range(0, 7));
+      wait_cycles(mecc_tb_random::range(20, 200));
+    end
+    set_reserve(0);
+    media_cmd_ready_mode = READY_HIGH;
+    host_rsp_ready_mode = READY_HIGH;
+    read_back_all();
+    check_counters();
+    check_idle_registers();
+    $display("held writes refused by WRITE_RESERVE in %0d cycles, reads taken into reserved entries %0d, writes taken at one above the field %0d",
+             reserve_refusals, reserve_read_accepts, reserve_edge_accepts);
+    check(reserve_refusals > 0 && reserve_read_accepts > 0 && reserve_edge_accepts > 0, "the monitor never saw the write reserve act");
+  endtask
+
   // Clocks
   real    period_ns = 1.111;
   longint clk_high_ps;
@@ -2064,6 +2392,8 @@
     end
   end
 
+  string tests [$];
+
   initial begin : main
     int seed = 1;
     for (int t = 0; t < 64; t++) begin
@@ -2074,6 +2404,20 @@
     mecc_tb_ring::node_id = NODE_ID;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+
+    // A run may chain tests, as in +test=full,reserve
+    begin
+      string name = "";
+      foreach (test_name[k]) begin
+        if (test_name[k] == ",") begin
+          tests.push_back(name);
+          name = "";
+        end else begin
+          name = {name, string'(test_name[k])};
+        end
+      end
+      tests.push_back(name);
+    end
     mecc_tb_random::seed(seed);
     $display("mecc_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     self_test();
@@ -2086,7 +2430,7 @@
     ring_rst_n = 1'b1;
     wait_cycles(4);
 
-    case (test_name)
+    foreach (tests[i]) case (tests[i])
       "workload":    run_workload();
       "errors":      run_errors();
       "dies":        run_dies();
@@ -2099,7 +2443,8 @@
       "ring_reset":  run_ring_reset();
       "latency":     run_latency();
       "full":        run_full();
-      default:       check(1'b0, $sformatf("unknown test %s", test_name));
+      "reserve":     run_reserve();
+      default:       check(1'b0, $sformatf("unknown test %s", tests[i]));
     endcase
 
     wait_idle();
